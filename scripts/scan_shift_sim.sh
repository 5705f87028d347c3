#!/usr/bin/env bash
# Scan shift simulation through every chain of a level

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON_EXE:-python3}
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
liberty="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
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
work=${SCAN_WORK:-$root/build/checks/scan_shift/$level}
mkdir -p "$work"

# pick the latest database of a level, unless DB or TILE_DB names one
latest_database() {
  local name="$1" stage
  for stage in final route cts place; do
    if [[ -f "$root/build/$name/$stage/$name.odb" ]]; then
      echo "$root/build/$name/$stage/$name.odb"
      return
    fi
  done
  echo "$root/build/$name/place/$name.odb"
}

# trace one level's chains and write its netlist
trace() {
  local name="$1" database="$2" output="$3"
  shift 3
  echo "scan shift: tracing $name in $database"
  env LEVEL="$name" DB="$database" CHAINS_OUT="$output.chains" NETLIST_OUT="$output.v" \
    TILE_CHAINS="$work/egcf_tile.chains" "$@" \
    openroad -no_splash -exit "$root/scripts/scan_chains.tcl" > "$output.trace.log" 2>&1 || {
    cat "$output.trace.log"
    return 1
  }
  grep -E '^(chain|  FAIL|scan chains)' "$output.trace.log"
}

# model the cells: kit models of the RVT logic cells in place, sequential cells from Liberty,
# and every other flavour wrapped around its RVT model
# The kit's flop models are primitives whose outputs move in the same step as their clock, so a
# flop behind a clock gate could sample its neighbour's new value. The Liberty models update by
# nonblocking assignment, which every flop samples before.
write_models() {
  "$python" - "$models" "$work/wrappers.v" "$work/sequential.txt" "$@" <<'PYTHON'
import glob, re, sys
models, output, sequential, netlists = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
ports = {}
for path in glob.glob(models + "/asap7sc7p5t_*.v") + [models + "/empty.v"]:
    text = open(path).read()
    for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)endmodule", text, re.S):
        base, names, body = match.group(1), match.group(3) or "", match.group(4)
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        ports[base] = [(port.strip(), directions[port.strip()]) for port in names.split(",") if port.strip()]
used = set()
for path in netlists:
    used |= set(re.findall(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s", open(path).read(), re.M))
lines = []
for base, flavour in sorted(used):
    if base not in ports:
        sys.exit(f"no RVT model for {base}_ASAP7_75t_{flavour}")
    if flavour == "R":
        continue
    names = [port for port, _ in ports[base]]
    lines.append(f"module {base}_ASAP7_75t_{flavour} ({', '.join(names)});")
    for port, direction in ports[base]:
        lines.append(f"  {direction} {port};")
    connections = ", ".join(f".{port}({port})" for port in names)
    lines.append(f"  {base}_ASAP7_75t_R model ({connections});")
    lines.append("endmodule")
open(output, "w").write("\n".join(lines) + "\n")
flops = sorted({base for base, _ in used if re.match(r"(DFF|SDF|DHL|DLL|ICG)", base)})
open(sequential, "w").write("".join(f"{base}_ASAP7_75t_R\n" for base in flops))
print(f"scan shift: {len({base for base, _ in used})} cell types, {len(flops)} sequential from Liberty")
PYTHON
  "$python" "$root/scripts/liberty_models.py" "$liberty" "$work/sequential.v" $(cat "$work/sequential.txt")
}

# compile and run the bench, and return 0 on a pass
simulate() {
  local name="$1"
  shift
  local netlists=("$work/$level.v") defines=()
  if [[ "$level" == egcf_top ]]; then
    netlists+=("$work/egcf_tile.v" "$root/sim/fakeregfile_64x64.sv")
    defines+=(-DTOP_LEVEL)
  fi
  write_models "${netlists[@]}"
  echo "scan shift: compiling ($name)"
  iverilog -g2012 -gno-specify -o "$work/$name.vvp" -s scan_shift_tb "${defines[@]}" \
    -DCHAINS_FILE="\"$work/$level.chains\"" \
    "${netlists[@]}" "$work/wrappers.v" "$work/sequential.v" "$models/empty.v" \
    "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v \
    "$root/tests/scan_shift_tb.sv" > "$work/$name.compile.log" 2>&1 || {
    grep -v 'sorry: ifnone' "$work/$name.compile.log"
    echo "SCAN SHIFT FAIL: compile error"
    return 1
  }
  echo "scan shift: running ($name${*:+, $*})"
  vvp -n "$work/$name.vvp" "$@" | tee "$work/$name.log"
  [[ "$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$work/$name.log" | tail -1)" == "SCAN SHIFT PASS" ]]
}

# trace the level, and the tile first for the top
database=${DB:-$(latest_database "$level")}
if [[ "$level" == egcf_top ]]; then
  trace egcf_tile "${TILE_DB:-$(latest_database egcf_tile)}" "$work/egcf_tile"
fi
if ! trace "$level" "$database" "$work/$level"; then
  echo "SCAN SHIFT FAIL: the chains of $level do not trace"
  exit 1
fi

if [[ "$mode" == run ]]; then
  simulate "$level"
  exit
fi

# self-test: the netlist passes, a wrong length, an open scan enable and a broken chain fail
wrong=0
if simulate "$level"; then
  echo "self-test ok    $level passes"
else
  echo "self-test WRONG $level fails"
  wrong=1
fi
if simulate "${level}_longer" +length_offset=1; then
  echo "self-test WRONG a length one too long passes"
  wrong=1
else
  echo "self-test ok    a length one too long fails"
fi
cp "$work/$level.v" "$work/$level.clean.v"
if ! trace "$level" "$database" "$work/$level" DAMAGE=scan_enable; then
  echo "self-test WRONG the damaged copy does not trace"
  wrong=1
elif simulate "${level}_open_enable"; then
  echo "self-test WRONG an open scan enable passes"
  wrong=1
else
  echo "self-test ok    an open scan enable fails"
fi
if trace "$level" "$database" "$work/$level.broken" DAMAGE=chain_break; then
  echo "self-test WRONG a broken chain traces"
  wrong=1
else
  echo "self-test ok    a broken chain fails"
fi
mv "$work/$level.clean.v" "$work/$level.v"

if [[ $wrong -ne 0 ]]; then
  echo "self-test FAIL"
  exit 1
fi
echo "self-test PASS"
