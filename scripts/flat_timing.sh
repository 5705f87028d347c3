#!/usr/bin/env bash
# Flat timing of egcf_top with its tiles

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
script="$root/scripts/flat_timing.tcl"
work=${FLAT_WORK:-$root/build/flat_timing}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_VT=${FLOW_VT:-RVT LVT SLVT}
export FLAT_TIMEOUT=${FLAT_TIMEOUT:-3600}
export FLAT_DEVELOPMENT=${FLAT_DEVELOPMENT:-0}
mode=run
for argument in "$@"; do
  case "$argument" in
    --self-test) mode=self-test ;;
    *) echo "usage: $0 [--self-test]"; exit 2 ;;
  esac
done

# inputs
# A development run times the placed top, which has no SPEF yet.
if [[ "$FLAT_DEVELOPMENT" == 1 ]]; then
  export TOP_NETLIST=${TOP_NETLIST:-$root/build/egcf_top/place/egcf_top.v}
else
  export TOP_NETLIST=${TOP_NETLIST:-$root/build/egcf_top/final/egcf_top.v}
fi
export TOP_SPEF=${TOP_SPEF:-$root/build/egcf_top/final/egcf_top.spef}
export TILE_NETLIST=${TILE_NETLIST:-$root/build/egcf_tile/final/egcf_tile.v}
export TILE_SPEF=${TILE_SPEF:-$root/build/egcf_tile/final/egcf_tile.spef}

# run one session in its own folder, on one thread, under the time limit
# Further arguments are settings for the session alone (NAME=value).
session() {
  local folder="$1" session_mode="$2" corner="$3" limit="$FLAT_TIMEOUT" setting
  shift 3
  for setting in "$@"; do
    [[ "$setting" == FLAT_TIMEOUT=* ]] && limit=${setting#FLAT_TIMEOUT=}
  done
  rm -rf "$folder"
  mkdir -p "$folder"
  env FLAT_MODE="$session_mode" FLAT_CORNER="$corner" FLAT_OUTPUT="$folder" "$@" \
    timeout --kill-after=30 "$limit" \
    /usr/bin/time -f "%e %M" -o "$folder/usage.txt" \
    sta -no_init -no_splash -threads 1 -exit "$script" > "$folder/session.log" 2>&1
  echo "$? $limit" > "$folder/exit_code"
}

# write the summary of some session folders and return its verdict
summarize() {
  local summary="$1"
  shift
  env FLAT_ROLE=summary FLAT_SUMMARY="$summary" FLAT_SESSIONS="$*" tclsh "$script"
}

# run the four sessions side by side
run() {
  local folders=() name session_mode corner suffix
  mkdir -p "$work"
  echo "flat timing: top $TOP_NETLIST, tile $TILE_NETLIST"
  [[ "$FLAT_DEVELOPMENT" == 1 ]] && echo "flat timing: DEVELOPMENT run, not a sign-off figure"
  for session_mode in func shift; do
    for corner in slow fast; do
      suffix=SS
      [[ "$corner" == fast ]] && suffix=FF
      name="${session_mode}_$suffix"
      folders+=("$work/$name")
      echo "flat timing: starting $name"
      (session "$work/$name" "$session_mode" "$corner"; echo "flat timing: $name finished, exit $(cut -d' ' -f1 "$work/$name/exit_code"), $(cat "$work/$name/usage.txt" 2>/dev/null | tail -1 | awk '{printf "%d s, %.1f GB", $1, $2 / 1048576}')") &
    done
  done
  wait
  echo
  summarize "$work/summary.txt" "${folders[@]}"
}

# run one damaged case, which must end in ERROR for the named reason
damaged() {
  local name="$1" expected="$2" folder="$work/self_test/$1"
  shift 2
  session "$folder/func_SS" func slow "$@"
  local verdict
  verdict=$(summarize "$folder/summary.txt" "$folder/func_SS" > "$folder/summary.log" 2>&1; echo $?)
  local reason
  reason=$(grep -A1 '^Verdict' "$folder/summary.txt" 2>/dev/null | tail -1 | sed 's/^ *//')
  if [[ "$verdict" == 2 ]] && grep -q -- "$expected" "$folder/summary.txt"; then
    echo "self-test: $name failed as it must: $reason"
    return 0
  fi
  echo "self-test FAIL: $name ended with verdict exit $verdict, not ERROR for '$expected'"
  echo "  $reason"
  return 1
}

# damage each input in turn
self_test() {
  local cases="$work/self_test" failures=0 file
  for file in "$TILE_NETLIST" "$TILE_SPEF"; do
    if [[ ! -s "$file" ]]; then
      echo "flat timing self-test FAIL: cannot damage $file, which is missing"
      return 1
    fi
  done
  rm -rf "$cases"
  mkdir -p "$cases/inputs"

  # cut the tile's SPEF at a net boundary halfway, so that it still parses
  local lines cut
  lines=$(wc -l < "$TILE_SPEF")
  cut=$(awk -v half=$((lines / 2)) 'NR > half && /^\*D_NET/ { print NR - 1; exit }' "$TILE_SPEF")
  head -n "$cut" "$TILE_SPEF" > "$cases/inputs/truncated.spef"

  # rename the tile's module, so that each copy links as a black box
  sed 's/^module egcf_tile /module egcf_tile_renamed /' "$TILE_NETLIST" > "$cases/inputs/renamed.v"

  # drop the output budgets from the functional constraints
  grep -v '^set_output_delay.*tob_' "$root/constraints/egcf_top_func.sdc" > "$cases/inputs/no_output_budget.sdc"

  echo "self-test: six damaged cases, two at a time"
  damaged missing_tile_netlist "missing or empty input $cases/inputs/absent.v" TILE_NETLIST="$cases/inputs/absent.v" &
  damaged missing_top_spef "missing or empty input $cases/inputs/absent.spef" FLAT_DEVELOPMENT=0 TOP_SPEF="$cases/inputs/absent.spef" &
  wait -n || failures=$((failures + 1))
  wait -n || failures=$((failures + 1))
  damaged time_out "timed out" FLAT_TIMEOUT=5 &
  damaged black_box_tile "black box" TILE_NETLIST="$cases/inputs/renamed.v" &
  wait -n || failures=$((failures + 1))
  wait -n || failures=$((failures + 1))
  damaged truncated_tile_spef "without parasitics" TILE_SPEF="$cases/inputs/truncated.spef" &
  damaged unconstrained_output "check_setup is not clean" FLAT_SDC="$cases/inputs/no_output_budget.sdc" &
  wait -n || failures=$((failures + 1))
  wait -n || failures=$((failures + 1))

  if ((failures)); then
    echo "flat timing self-test FAIL: $failures of 6 damaged cases were not caught"
    return 1
  fi
  echo "flat timing self-test PASS: all 6 damaged cases failed for their reason"
}

if [[ "$mode" == self-test ]]; then
  self_test
else
  run
fi
