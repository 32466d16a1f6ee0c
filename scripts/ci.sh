#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED (log in $LOGS/$name.log)"
    tail -n 20 "$LOGS/$name.log"
  fi
}

# the model's own tests
python3 -m pytest -q -p no:cacheprovider tests/test_model.py > "$LOGS/model.log" 2>&1
record model $?

# the window fetch's RTL in a four-state simulator
make fetch-fourstate > "$LOGS/fetch_fourstate.log" 2>&1
record fetch_fourstate $?

# the register crossings through short resets of one domain
make cdc-reset > "$LOGS/cdc_reset.log" 2>&1
record cdc_reset $?

# function checks and mutants, beside the flow: 6 cores here, 8 in the flow
signoff run signoff/hrp_demod.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci > "$LOGS/function.log" 2>&1 &
function_pid=$!

# flow through placement, which stops on an unconstrained endpoint, an unmatched constraint, an illegal
# macro or an unconnected supply
make place > "$LOGS/place.log" 2>&1
record place $?

make check-floorplan > "$LOGS/floorplan.log" 2>&1
record floorplan $?

signoff run signoff/hrp_demod.toml --early build/flow/3_place.odb --out build/signoff/ci_early \
  > "$LOGS/early.log" 2>&1
status=$?
grep -q '^SIGNOFF PARTIAL' "$LOGS/early.log" || status=1
record early $status

wait "$function_pid"
status=$?
grep -q '^SIGNOFF PARTIAL' "$LOGS/function.log" || status=1
record function $status
grep -E '^(PASS|FAIL|OPEN)|figures:' "$LOGS/function.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
