#!/usr/bin/env bash
# Clock-path slew of a level at every corner and mode

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
script="$root/scripts/clock_slew.tcl"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
level=""
mode=run
for argument in "$@"; do
  case "$argument" in
    egcf_tile|egcf_top) level=$argument ;;
    --self-test) mode=self-test ;;
    *) echo "usage: $0 egcf_tile|egcf_top [--self-test]"; exit 2 ;;
  esac
done
if [[ -z "$level" ]]; then
  echo "usage: $0 egcf_tile|egcf_top [--self-test]"
  exit 2
fi
work=${CLOCK_SLEW_WORK:-$root/build/checks/clock_slew/$level}
jobs=${THREADS:-2}
export LEVEL=$level
export DB=${DB:-$root/build/$level/final/$level.odb}
export SPEF=${SPEF:-$root/build/$level/final/$level.spef}
export TILE_VIEWS=${TILE_VIEWS:-$root/build/egcf_tile/views}
sdc_dir=${SDC_DIR:-$root/constraints}
func_sdc=$sdc_dir/${level}_func.sdc
shift_sdc=$sdc_dir/${level}_shift.sdc

# run one session in its own folder
# Further arguments are settings for the session alone (NAME=value).
session() {
  local folder="$1" corner="$2" session_mode="$3" sdc="$func_sdc"
  shift 3
  [[ "$session_mode" == shift ]] && sdc="$shift_sdc"
  rm -rf "$folder"
  mkdir -p "$folder"
  env CORNER="$corner" MODE="$session_mode" SDC="$sdc" WORK="$folder" "$@" \
    openroad -no_init -no_splash -exit -threads 1 "$script" > "$folder/session.log" 2>&1
  echo $? > "$folder/exit_code"
}

# last verdict line of a session, or why there is none
verdict() {
  local folder="$1" line
  line=$(grep -E '^clock_slew (PASS|FAIL|ERROR)' "$folder/session.log" 2>/dev/null | tail -1)
  echo "${line:-clock_slew ERROR: no verdict (exit $(cat "$folder/exit_code" 2>/dev/null || echo none)), see $folder/session.log}"
}

# all six sessions, some at a time
run() {
  local corner session_mode name running=0 failures=0
  local names=()
  echo "clock slew: $level, database $DB, SPEF $SPEF"
  echo "clock slew: constraints $func_sdc and $shift_sdc, $jobs sessions at a time"
  mkdir -p "$work"
  for corner in SS TT FF; do
    for session_mode in func shift; do
      name="${corner}_$session_mode"
      names+=("$name")
      echo "clock slew: starting $name"
      session "$work/$name" "$corner" "$session_mode" &
      running=$((running + 1))
      if ((running >= jobs)); then
        wait -n
        running=$((running - 1))
      fi
    done
  done
  wait

  # summary
  {
    echo "Clock-path slew of $level"
    echo "database $DB"
    echo "SPEF $SPEF"
    echo
    for name in "${names[@]}"; do
      printf '%-9s exit %-4s %s\n' "$name" "$(cat "$work/$name/exit_code" 2>/dev/null || echo none)" "$(verdict "$work/$name")"
      grep -E '^limit ' "$work/$name/session.log" | sed 's/^/          /'
      grep -E '^  FAIL ' "$work/$name/session.log" | head -12 | sed 's/^/        /'
    done
  } | tee "$work/summary.txt"
  for name in "${names[@]}"; do
    if [[ "$(cat "$work/$name/exit_code" 2>/dev/null)" != 0 || "$(verdict "$work/$name")" != *PASS* ]]; then
      failures=$((failures + 1))
    fi
  done
  if ((failures)); then
    echo "clock_slew FAIL: $level, $failures of ${#names[@]} corners and modes, see $work/summary.txt" | tee -a "$work/summary.txt"
    return 1
  fi
  echo "clock_slew PASS: $level, every corner and mode" | tee -a "$work/summary.txt"
}

# run one damaged session, which must fail and print every line that names its reason
# The reasons are extended regular expressions, one a line.
damaged() {
  local name="$1" corner="$2" session_mode="$3" expected="$4" folder="$work/self_test/$1" pattern
  shift 4
  session "$folder" "$corner" "$session_mode" "$@"
  local code line missing=""
  code=$(cat "$folder/exit_code")
  line=$(verdict "$folder")
  while read -r pattern; do
    grep -q -E -- "$pattern" "$folder/session.log" || missing="$missing '$pattern'"
  done <<< "$expected"
  if [[ "$code" != 0 && "$line" != *PASS* && -z "$missing" ]]; then
    echo "self-test: $name failed as it must (exit $code): $(grep -m1 -E -- "$(tail -1 <<< "$expected")" "$folder/session.log" | sed 's/^ *//')"
    return 0
  fi
  echo "self-test FAIL: $name gave exit $code, $line, without$missing"
  return 1
}

# the input at the slow corner in both modes, then damaged copies
self_test() {
  local failures=0 name line cases="$work/self_test"
  rm -rf "$cases"
  mkdir -p "$cases"
  echo "clock slew self-test: $level, database $DB"
  for name in func shift; do
    session "$cases/input_$name" SS "$name"
    line=$(verdict "$cases/input_$name")
    echo "self-test: input, SS $name: exit $(cat "$cases/input_$name/exit_code"), $line"
    if [[ "$line" == *ERROR* ]]; then
      failures=$((failures + 1))
    fi
  done

  # drop the clock nets from a copy of the SPEF
  # The tree's nets are named after their buffers (clock_*_net).
  awk '/^\*NAME_MAP/ { mapping = 1 } /^\*(D_NET|PORTS)/ { mapping = 0 }
    mapping && /^\*[0-9]+ / && $2 ~ /^clock_.*_net$/ { drop[$1] = 1 }
    /^\*D_NET/ { skip = ($2 in drop) } !skip { print } /^\*END/ { skip = 0 }' "$SPEF" > "$cases/no_clock_nets.spef"

  damaged limit SS func 'FAIL .* ps, over its [0-9.]+ ps limit' DAMAGE=limit || failures=$((failures + 1))
  damaged weak SS func $'damage: .* is now HB1xp67\nFAIL .* ps, over its [0-9.]+ ps limit' DAMAGE=weak || failures=$((failures + 1))
  damaged unlimited SS func 'FAIL .* sets no clock-path rise transition limit' DAMAGE=unlimited || failures=$((failures + 1))
  damaged kit_liberty SS shift 'FAIL .* has no (slew|rising clock arrival)' DAMAGE=kit_liberty || failures=$((failures + 1))
  damaged unextracted SS func 'FAIL clock driver .* has no extracted parasitics' SPEF="$cases/no_clock_nets.spef" \
    || failures=$((failures + 1))
  damaged missing_spef SS func 'ERROR: cannot read' SPEF="$cases/absent.spef" || failures=$((failures + 1))
  rm -f "$cases/no_clock_nets.spef"
  if ((failures)); then
    echo "clock slew self-test FAIL: $failures runs gave the wrong verdict"
    return 1
  fi
  echo "clock slew self-test PASS: every damaged copy fails for its reason"
}

if [[ "$mode" == self-test ]]; then
  self_test
else
  run
fi
