#!/usr/bin/env bash
# Clock-tree and power report of a level

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mode=run
for argument in "$@"; do
  case "$argument" in
    --self-test) mode=self-test ;;
    *) echo "usage: LEVEL=egcf_tile|egcf_top $0 [--self-test]"; exit 2 ;;
  esac
done
level=${LEVEL:-}
if [[ "$level" != egcf_tile && "$level" != egcf_top ]]; then
  echo "clock_report FAIL: LEVEL must be egcf_tile or egcf_top"
  exit 2
fi
threads=${THREADS:-2}

# inputs
# CLOCK_REPORT_BUILD names the build folder that the defaults come from. It is
# only read; the report and the sessions' files go to CLOCK_REPORT_WORK.
build=${CLOCK_REPORT_BUILD:-$root/build}
export LEVEL=$level
if [[ "$level" == egcf_tile ]]; then
  export DB=${DB:-$build/egcf_tile/final/egcf_tile.odb}
  export SIGNOFF_DIR=${SIGNOFF_DIR:-$build/signoff/egcf_tile_full}
  tile=$build/egcf_tile
  export STAGE_DBS=${STAGE_DBS:-"place=$tile/place/egcf_tile.odb cts_tree=$tile/cts/egcf_tile_tree.odb \
cts_shift=$tile/cts/egcf_tile.odb route=$tile/route/egcf_tile.odb eco=$tile/eco/egcf_tile.odb \
vt=$tile/vt/egcf_tile.odb final=$tile/final/egcf_tile.odb"}
else
  export DB=${DB:-$build/egcf_top/final/egcf_top.odb}
  export SIGNOFF_DIR=${SIGNOFF_DIR:-$build/signoff/egcf_top_full}
  export TILE_VIEWS=${TILE_VIEWS:-$build/egcf_tile/views}
  export TILE_SIGNOFF_DIR=${TILE_SIGNOFF_DIR:-$build/signoff/egcf_tile_full}
  export LIMITS=${LIMITS:-$root/signoff/egcf_top.limits.toml}
  base=$build/egcf_top
  export STAGE_DBS=${STAGE_DBS:-"place=$base/place/egcf_top.odb cts_tree=$base/cts/tree.odb \
cts_repair=$base/cts/egcf_top_tree.odb cts_shift=$base/cts/egcf_top.odb route=$base/route/egcf_top.odb \
eco=$base/eco/egcf_top.odb swap=$base/swap/egcf_top.odb vt=$base/vt/egcf_top.odb \
final=$base/final/egcf_top.odb"}
fi
spef_ss=${SPEF_SS:-$SIGNOFF_DIR/parasitics/SS.spef}
spef_ff=${SPEF_FF:-$SIGNOFF_DIR/parasitics/FF.spef}
work=${CLOCK_REPORT_WORK:-$root/build/clock_report/$level}
export CLOCK_REPORT_WORK=$work
export REPORT=${REPORT:-$work/${level}_clock_report.txt}
sdc_func=$root/constraints/${level}_func.sdc
sdc_shift=$root/constraints/${level}_shift.sdc
mkdir -p "$work"

# fail at once on a missing input
check_inputs() {
  local file
  for file in "$DB" "$sdc_func" "$sdc_shift" "$SIGNOFF_DIR/report.json" "$SIGNOFF_DIR/power/instances.tsv" \
    "$spef_ss" "$spef_ff"; do
    if [[ ! -r "$file" ]]; then
      echo "clock_report FAIL: cannot read $file"
      exit 1
    fi
  done
}

# run one OpenROAD session of clock_report.tcl
# Arguments: log name, then settings (NAME=value).
session() {
  local name="$1" begin=$SECONDS code
  shift
  env "$@" openroad -no_init -no_splash -exit -threads "$threads" "$root/scripts/clock_report.tcl" \
    > "$work/$name.log" 2>&1
  code=$?
  echo "clock_report: $name finished in $((SECONDS - begin)) s, exit $code"
  return $code
}

# run every session, then the summary
run() {
  local begin=$SECONDS mode corner suffix
  check_inputs
  echo "clock_report: $level, database $DB"
  echo "clock_report: sign-off run $SIGNOFF_DIR"
  if ! session structure CLOCK_REPORT_PART=structure SDC="$sdc_func" OUTPUT="$work/structure.txt"; then
    grep -h "clock_report FAIL" "$work/structure.log" || tail -5 "$work/structure.log"
    exit 1
  fi
  for mode in func shift; do
    for corner in slow fast; do
      suffix=SS
      spef=$spef_ss
      if [[ "$corner" == fast ]]; then
        suffix=FF
        spef=$spef_ff
      fi
      if ! session "arrivals_${mode}_$suffix" CLOCK_REPORT_PART=arrivals MODE=$mode CORNER=$corner \
        SDC="$root/constraints/${level}_$mode.sdc" SPEF="$spef" \
        OUTPUT="$work/arrivals_${mode}_$suffix.txt"; then
        grep -h "clock_report" "$work/arrivals_${mode}_$suffix.log" | tail -12
        exit 1
      fi
    done
  done
  tclsh "$root/scripts/clock_report_summary.tcl"
  local code=$?
  echo "clock_report: $level took $((SECONDS - begin)) s"
  exit $code
}

# run the summary on one doctored input, which must fail for the expected reason
# Arguments: damage name, a piece of the expected FAIL line, then settings for the summary (NAME=value).
damaged() {
  local name="$1" expected="$2" output code verdict
  shift 2
  output=$(env "$@" REPORT="$work/self_test/$name.txt" tclsh "$root/scripts/clock_report_summary.tcl" 2>&1)
  code=$?
  verdict=$(grep -m1 "clock_report FAIL" <<< "$output")
  if [[ $code -eq 1 && "$verdict" == *"$expected"* ]]; then
    echo "self-test ok    damage $name: exit $code, $verdict"
  else
    echo "self-test WRONG damage $name: exit $code"
    echo "$output" | tail -5
    wrong=$((wrong + 1))
  fi
}

# run the summary on the last run's files, then on doctored copies of each kind of input
self_test() {
  local folder="$work/self_test" output code
  wrong=0
  for file in structure.txt arrivals_func_SS.txt arrivals_func_FF.txt arrivals_shift_SS.txt arrivals_shift_FF.txt; do
    if [[ ! -r "$work/$file" ]]; then
      echo "self-test FAIL: $work/$file is missing; run the report of $level first"
      exit 1
    fi
  done
  rm -rf "$folder"
  mkdir -p "$folder"

  # the inputs as they are
  output=$(REPORT="$folder/control.txt" tclsh "$root/scripts/clock_report_summary.tcl" 2>&1)
  code=$?
  if [[ $code -eq 0 ]] && grep -q "clock_report PASS" <<< "$output"; then
    echo "self-test ok    no damage: $(grep -m1 'clock_report PASS' <<< "$output")"
  else
    echo "self-test WRONG no damage: exit $code"
    echo "$output" | tail -5
    wrong=$((wrong + 1))
  fi

  # a power row with a letter in its leakage
  awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1000 { $5 = "1.2e-9x" } { print }' \
    "$SIGNOFF_DIR/power/instances.tsv" > "$folder/instances_mangled.tsv"
  damaged instances "is not understood" INSTANCES="$folder/instances_mangled.tsv"

  # the largest power row doubled, its parts still adding up
  awk -F'\t' 'NR > 1 && $6 + 0 > most { most = $6 + 0; row = NR } END { print row }' \
    "$SIGNOFF_DIR/power/instances.tsv" > "$folder/largest_row"
  awk -F'\t' -v row="$(cat "$folder/largest_row")" 'BEGIN { OFS = "\t"; OFMT = CONVFMT = "%.17g" }
    NR == row { $3 = $3 * 2; $4 = $4 * 2; $5 = $5 * 2; $6 = $6 * 2 } { print }' \
    "$SIGNOFF_DIR/power/instances.tsv" > "$folder/instances_doubled.tsv"
  damaged sum "the units add to" INSTANCES="$folder/instances_doubled.tsv"
  rm -f "$folder"/instances_*.tsv

  # a register without its arrival
  awk '!done && $1 == "arrival" && $3 == "register" { done = 1; next } { print }' \
    "$work/arrivals_func_SS.txt" > "$folder/arrivals_func_SS.txt"
  damaged arrival "no arrival at register clock pin" ARRIVALS_func_SS="$folder/arrivals_func_SS.txt"

  # the structure without its clock tree
  grep -v '^tree ' "$work/structure.txt" > "$folder/structure.txt"
  damaged section "is empty" STRUCTURE="$folder/structure.txt"
  rm -f "$folder/structure.txt"

  # a missing sign-off report
  damaged missing "cannot read" REPORT_JSON="$folder/no_report.json"

  # a tile's clock file without its line
  if [[ "$level" == egcf_top ]]; then
    : > "$folder/egcf_tile_ss.clock"
    damaged clock "is not one line" TILE_CLOCK_SS="$folder/egcf_tile_ss.clock"
  fi

  # shift mode on the kit's Liberty, where gated registers get no rising edge
  if session self_test/kit_liberty CLOCK_REPORT_PART=arrivals MODE=shift CORNER=slow CLOCK_REPORT_KIT_LIBERTY=1 \
    SDC="$sdc_shift" SPEF="$spef_ss" OUTPUT="$folder/arrivals_kit_liberty.txt"; then
    echo "self-test WRONG damage kit_liberty: the session passed"
    wrong=$((wrong + 1))
  elif grep -q "clock_report FAIL: .* clock pins have no arrival" "$folder/kit_liberty.log"; then
    echo "self-test ok    damage kit_liberty: $(grep -m1 'clock_report FAIL' "$folder/kit_liberty.log")"
  else
    echo "self-test WRONG damage kit_liberty: $(grep -m1 'clock_report FAIL' "$folder/kit_liberty.log")"
    wrong=$((wrong + 1))
  fi

  if [[ $wrong -gt 0 ]]; then
    echo "self-test FAIL: $wrong runs gave the wrong verdict"
    exit 1
  fi
  echo "self-test PASS: the inputs pass and every doctored copy fails"
}

if [[ "$mode" == self-test ]]; then
  self_test
else
  run
fi
