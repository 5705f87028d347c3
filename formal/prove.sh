#!/usr/bin/env bash
# Proof runner with an expected result

set -uo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: $0 PASS|FAIL WORKDIR COMMAND..."
  exit 2
fi
expected=$1
workdir=$2
shift 2

# run the tool, keeping its log beside its work folder
echo "formal: $(basename "$workdir"): running, expecting $expected"
start=$SECONDS
"$@" > "$workdir.log" 2>&1
code=$?

# read the result: sby writes it to status, eqy as an empty file named after it
status=""
if [[ -f "$workdir/status" ]]; then
  status=$(head -n 1 "$workdir/status" | cut -d' ' -f1)
elif [[ -f "$workdir/PASS" ]]; then
  status=PASS
elif [[ -f "$workdir/FAIL" ]]; then
  status=FAIL
fi

# A control is expected to fail with a counterexample; anything else that differs from the
# expected result, an undecided proof or a crash included, fails the target.
elapsed=$((SECONDS - start))
if [[ "$status" == "$expected" ]] && { [[ "$expected" != PASS ]] || [[ $code -eq 0 ]]; }; then
  echo "formal: $(basename "$workdir"): $status as expected (${elapsed} s)"
  exit 0
fi
echo "formal: $(basename "$workdir"): ${status:-no result} (exit $code), expected $expected (${elapsed} s); see $workdir.log"
exit 1
