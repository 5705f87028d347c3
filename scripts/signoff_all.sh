#!/usr/bin/env bash
# Full build and sign-off of both levels

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-8}
work=${SIGNOFF_ALL_WORK:-$root/build/signoff_all}
steps_only=${SIGNOFF_ALL_STEPS:-}
mkdir -p "$work"
summary="$work/summary.txt"
: > "$summary"
declare -A verdict
failures=0
started=$(date +%s)
commit=$(git -C "$root" rev-parse --short HEAD 2>/dev/null || echo unknown)
if [[ -n "$(git -C "$root" status --porcelain --untracked-files=no 2>/dev/null)" ]]; then
  commit="$commit (with uncommitted changes)"
fi

# write a line to the screen and the summary
note() {
  echo "$*" | tee -a "$summary"
}

# run one step, judged by its exit code or by a line it must print
# Arguments: name, the steps it needs, the line that passes it (or -), command.
step() {
  local name="$1" needs="$2" pass_line="$3"
  shift 3
  local need
  if [[ -n "$steps_only" && " $steps_only " != *" $name "* ]]; then
    verdict[$name]=skipped
    note "$(printf '%-20s SKIPPED (not in SIGNOFF_ALL_STEPS)' "$name")"
    failures=$((failures + 1))
    return
  fi
  for need in $needs; do
    if [[ "${verdict[$need]:-}" != PASS ]]; then
      verdict[$name]="NOT RUN"
      note "$(printf '%-20s NOT RUN (%s did not pass)' "$name" "$need")"
      failures=$((failures + 1))
      return
    fi
  done
  echo "signoff-all: $name started $(date +%H:%M:%S): $*"
  local begin=$(date +%s) code
  (cd "$root" && "$@") > "$work/$name.log" 2>&1
  code=$?
  local seconds=$(( $(date +%s) - begin ))
  if [[ $code -eq 0 && ( "$pass_line" == - || -n "$(grep -m1 -F -- "$pass_line" "$work/$name.log")" ) ]]; then
    verdict[$name]=PASS
  else
    verdict[$name]=FAIL
    failures=$((failures + 1))
  fi
  local detail
  detail=$(grep -E -m1 '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' "$work/$name.log" || tail -1 "$work/$name.log")
  note "$(printf '%-20s %-5s %6d s  exit %d  %s' "$name" "${verdict[$name]}" "$seconds" "$code" "$detail")"
}

note "signoff-all: commit $commit, $threads threads, started $(date -u '+%Y-%m-%d %H:%M UTC')"

# build and sign off the tile
step tile-build "" - make --no-print-directory THREADS="$threads" tile-gds tile-views
step tile-signoff "tile-build" "SIGNOFF PASS" \
  signoff run signoff/egcf_tile.toml -j "$threads" --out build/signoff/egcf_tile_full

# build and sign off the top
step top-build "tile-build" - make --no-print-directory THREADS="$threads" top-gds
step top-signoff "top-build" "SIGNOFF PASS" \
  signoff run signoff/egcf_top.toml -j "$threads" --out build/signoff/egcf_top_full

# the top's hand-off views and their check
# Drop the manifest first so that the check runs on views that are already up to date.
step top-handoff "top-build" "check: hand-off views agree" \
  bash -c "rm -f build/egcf_top/handoff/manifest.txt && make --no-print-directory THREADS=$threads top-handoff"

# own checks on the final databases
top=build/egcf_top
step tile-utilization "tile-build" - \
  env LEVEL=egcf_tile DB=build/egcf_tile/final/egcf_tile.odb UTIL_MAX=58.0 \
  openroad -no_splash -exit scripts/utilization.tcl
step tile-floorplan "tile-build" - \
  env LEVEL=egcf_tile DB=build/egcf_tile/final/egcf_tile.odb openroad -no_splash -exit scripts/check_floorplan.tcl
step top-floorplan "top-build" - \
  env LEVEL=egcf_top DB=$top/final/egcf_top.odb openroad -no_splash -exit scripts/check_floorplan.tcl
step four-state "" - scripts/four_state_sim.sh
step tile-scan-shift "tile-build" - scripts/scan_shift_sim.sh egcf_tile
step top-scan-shift "top-build" - env DB="$root/$top/final/egcf_top.odb" scripts/scan_shift_sim.sh egcf_top
step flat-timing "top-build" - env TOP_NETLIST="$root/$top/final/egcf_top.v" TOP_SPEF="$root/$top/final/egcf_top.spef" \
  scripts/flat_timing.sh
step tile-clock-slew "tile-build" "clock_slew PASS: egcf_tile, every corner and mode" \
  env DB="$root/build/egcf_tile/final/egcf_tile.odb" SPEF="$root/build/egcf_tile/final/egcf_tile.spef" THREADS="$threads" \
  scripts/clock_slew.sh egcf_tile
step top-clock-slew "top-build" "clock_slew PASS: egcf_top, every corner and mode" \
  env DB="$root/build/egcf_top/final/egcf_top.odb" SPEF="$root/build/egcf_top/final/egcf_top.spef" THREADS="$threads" \
  scripts/clock_slew.sh egcf_top
step tile-vt-mix "tile-build" - \
  env LEVEL=egcf_tile DB=build/egcf_tile/final/egcf_tile.odb openroad -no_splash -exit scripts/vt_mix.tcl
step top-vt-mix "top-build" - \
  env LEVEL=egcf_top DB=$top/final/egcf_top.odb openroad -no_splash -exit scripts/vt_mix.tcl
step core-vt-mix "tile-build top-build" "vt_core PASS" \
  env TILE_BEFORE=build/egcf_tile/eco/egcf_tile.odb TILE_AFTER=build/egcf_tile/vt/egcf_tile.odb \
  TOP_BEFORE=$top/swap/egcf_top.odb TOP_AFTER=$top/vt/egcf_top.odb tclsh scripts/vt_core.tcl
step tile-clock-report "tile-signoff" "clock_report PASS" \
  env LEVEL=egcf_tile DB=build/egcf_tile/final/egcf_tile.odb SIGNOFF_DIR=build/signoff/egcf_tile_full \
  THREADS="$threads" scripts/clock_report.sh
step top-clock-report "tile-signoff top-signoff" "clock_report PASS" \
  env LEVEL=egcf_top DB=$top/final/egcf_top.odb SIGNOFF_DIR=build/signoff/egcf_top_full \
  TILE_VIEWS=build/egcf_tile/views TILE_SIGNOFF_DIR=build/signoff/egcf_tile_full THREADS="$threads" scripts/clock_report.sh

# verdict
elapsed=$(( $(date +%s) - started ))
note "signoff-all: $(printf '%d h %02d min' $((elapsed / 3600)) $((elapsed % 3600 / 60))) elapsed, $failures step(s) did not pass"
if [[ $failures -gt 0 ]]; then
  note "SIGNOFF-ALL FAIL (logs in $work)"
  exit 1
fi
note "SIGNOFF-ALL PASS"
