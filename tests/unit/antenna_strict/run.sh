#!/bin/bash
# The strict antenna check on three planted gates (tests/cases/antenna_gate_wire.py):
# it must fail, flag gate A (no diode) and gate C (a diode joined only
# through Metal2), and leave gate B (a diode on Metal1)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/units/antenna_strict
mkdir -p "$build"
python=${PYTHON_EXE:-python3}
passed=0
failed=0
result() {
  if [ "$1" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  echo "antenna_strict: $1: $2"
}

"$python" "$root/tests/cases/antenna_gate_wire.py" "$build/case.gds" || { echo "0 passed, 1 failed"; exit 1; }
TOPCELL=antenna_gate_wire THREADS=2 WORK=$build "$root/checks/antenna_strict/run.sh" "$build/case.gds" > "$build/check.log" 2>&1
status=$?
cat "$build/check.log"

if [ $status -ne 0 ] && grep -q "^FAIL antenna_strict: .* at 2 gates" "$build/check.log"; then
  result pass "the check fails with two gates flagged"
else
  result fail "the check did not fail with two gates flagged (exit $status)"
fi
for gate in "1.00, 0.50" "41.00, 0.50"; do
  if grep -q "gate at ($gate) um: cumulative ratio 231, over the limit from Metal1" "$build/check.log"; then
    result pass "gate at ($gate) flagged at 231 from Metal1"
  else
    result fail "gate at ($gate) not flagged at 231 from Metal1"
  fi
done
if grep -q "gate at (21.00, 0.50)" "$build/check.log"; then
  result fail "gate B, with its diode on Metal1, flagged"
else
  result pass "gate B, with its diode on Metal1, not flagged"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
