#!/usr/bin/env bash
# Four-state reset simulation of egcf_top

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/checks/four_state"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mode=run
plusargs=()
for argument in "$@"; do
  case "$argument" in
    --skip-reset) plusargs+=(+skip_reset) ;;
    --self-test) mode=self-test ;;
    *) echo "usage: $0 [--skip-reset | --self-test]"; exit 2 ;;
  esac
done

# list the RTL: design.json's files, else the package first and every module
rtl_files() {
  local rtl_root="$1"
  if [[ -f "$root/design.json" ]]; then
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json" |
      sed "s#^rtl/#$rtl_root/#; s#^\([^/]\)#$root/\1#"
  else
    echo "$rtl_root/egcf_pkg.sv"
    ls "$rtl_root"/*.sv | grep -v '/egcf_pkg\.sv$'
  fi
}

# compile and run on one RTL folder, print the log, and return 0 on a pass
simulate() {
  local rtl_root="$1" name="$2"
  shift 2
  mkdir -p "$work"
  mapfile -t files < <(rtl_files "$rtl_root")
  if [[ " ${files[*]} " != *"fakeregfile_64x64.sv"* ]]; then
    files+=("$root/sim/fakeregfile_64x64.sv")
  fi
  echo "four-state: compiling ${#files[@]} files and the kit's sequential cells ($name)"
  iverilog -g2012 -gno-specify -o "$work/$name.vvp" -s four_state_tb \
    "${files[@]}" "$cells" "$root/tests/four_state_tb.sv" > "$work/$name.compile.log" 2>&1 || {
    cat "$work/$name.compile.log"
    echo "FOUR-STATE FAIL: compile error"
    return 1
  }
  echo "four-state: running ($name${*:+, $*})"
  vvp -n "$work/$name.vvp" "$@" | tee "$work/$name.log"
  [[ "$(grep -E '^FOUR-STATE (PASS|FAIL)' "$work/$name.log" | tail -1)" == "FOUR-STATE PASS" ]]
}

if [[ "$mode" == run ]]; then
  simulate "$root/rtl" design "${plusargs[@]}"
  exit
fi

# self-test: the design passes, a skipped reset and a reset synchronizer cut from its reset fail
wrong=0
if simulate "$root/rtl" design; then
  echo "self-test ok    design passes"
else
  echo "self-test WRONG design fails"
  wrong=1
fi
if simulate "$root/rtl" skip_reset +skip_reset; then
  echo "self-test WRONG skipped reset passes"
  wrong=1
else
  echo "self-test ok    skipped reset fails"
fi

# damage a copy of the RTL, never the checkout
damaged="$work/damaged_rtl"
rm -rf "$damaged"
cp -r "$root/rtl" "$damaged"
sed -i 's/(clear_n)/(1'"'"'b1)/g' "$damaged/egcf_reset_sync.sv"
if cmp -s "$root/rtl/egcf_reset_sync.sv" "$damaged/egcf_reset_sync.sv"; then
  echo "self-test WRONG the reset synchronizer copy could not be damaged"
  wrong=1
elif simulate "$damaged" damaged_reset_sync; then
  echo "self-test WRONG damaged reset synchronizer passes"
  wrong=1
else
  echo "self-test ok    damaged reset synchronizer fails"
fi

if [[ $wrong -ne 0 ]]; then
  echo "self-test FAIL"
  exit 1
fi
echo "self-test PASS"
