#!/usr/bin/env bash
# Bench runs at another number of working points

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
if [[ $# -lt 2 || ! "$1" =~ ^[1-7]$ ]]; then
  echo "usage: [RTL_SOURCE=folder] $0 POINTS PLUSARGS..., for example $0 4 +test=workload" >&2
  exit 2
fi
points=$1
shift
source_rtl=${RTL_SOURCE:-$root/rtl}
work="$root/build/checks/bench_points_$points"

# copy the RTL and set the number of working points there
echo "bench points: RTL from $source_rtl, WORKING_POINTS = $points"
rm -rf "$work"
mkdir -p "$work"
cp -r "$source_rtl" "$work/rtl"
sed -i -E "s/(localparam int WORKING_POINTS = )[0-9]+;/\1$points;/" "$work/rtl/egcf_pkg.sv"
if ! grep -q "localparam int WORKING_POINTS = $points;" "$work/rtl/egcf_pkg.sv"; then
  echo "bench points: FAIL, WORKING_POINTS not found in egcf_pkg.sv"
  exit 1
fi

# list the copied RTL and the bench from design.json, with the period and timescale
mapfile -t settings < <(python3 - "$root/design.json" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"])
print(design["bench"].get("timescale", "1ns/1ps"))
print(design["bench"]["top"])
for name in design["files"]:
    print("rtl:" + name)
for name in design["bench"]["files"]:
    print("bench:" + name)
PYTHON
)
period=${settings[0]}
timescale=${settings[1]}
top=${settings[2]}
files=("$root/sim/asap7_cells.sv" "$root/sim/fakeregfile_64x64.sv")
for entry in "${settings[@]:3}"; do
  case $entry in
    rtl:rtl/*) files+=("$work/rtl/${entry#rtl:rtl/}") ;;
    rtl:*) files+=("$root/${entry#rtl:}") ;;
    bench:*) files+=("$root/${entry#bench:}") ;;
  esac
done

# build the bench
echo "bench points: building $top from ${#files[@]} files"
verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --top-module "$top" --Mdir "$work/obj" -o bench -j "$threads" \
  -I"$work/rtl" -I"$root/model" -I"$root/tb" "${files[@]}" > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "bench points: FAIL, the bench does not build at $points working points"
  exit 1
}

# run each entry and judge it as sign-off does: BENCH PASS last, no failure and a clean exit
failed=0
index=0
for plusargs in "$@"; do
  index=$((index + 1))
  log="$work/run_$index.log"
  echo "bench points: running $plusargs +period_ns=$period"
  read -r -a arguments <<< "$plusargs"
  status=0
  (cd "$root" && timeout 600 "$work/obj/bench" "${arguments[@]}" "+period_ns=$period") > "$log" 2>&1 || status=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "bench points: $plusargs: PASS"
  else
    grep -E '^ERROR' "$log" | head -5 || true
    echo "bench points: $plusargs: FAIL (${last:-no BENCH line}, exit $status); see $log"
    failed=$((failed + 1))
  fi
done

if [[ $failed -gt 0 ]]; then
  echo "bench points: FAIL, $failed of $# runs at $points working points"
  exit 1
fi
echo "bench points: PASS, $# runs at $points working points"
