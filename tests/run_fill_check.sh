#!/usr/bin/env bash
# Fill check on its test layouts: fill in the top cell alone must pass, and every other change must
# fail and be named. Regenerate the layouts with: klayout -b -r tests/fill/make_cases.py
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

run_case() {
  local filled=$1 expected_status=$2 expected_text=$3
  local output status
  output=$(klayout -b -r flow/fill_check.py -rd unfilled=tests/cases/fill/unfilled.gds \
    -rd filled=tests/cases/fill/$filled.gds 2>&1)
  status=$?
  if [ "$status" -eq "$expected_status" ] && grep -qF -- "$expected_text" <<< "$output"; then
    echo "PASS $filled"
    passed=$((passed + 1))
  else
    echo "FAIL $filled: exit $status, expected $expected_status with \"$expected_text\""
    sed 's/^/    /' <<< "$output"
    failed=$((failed + 1))
  fi
}

run_case filled_good 0 "fill_check: PASS"
run_case unfilled 1 "FAIL no fill layer"
run_case filled_moved_wire 1 "FAIL cells, instances or shapes other than fill differ"
run_case filled_in_cell 1 "FAIL fill on 10/22 in cell sg13g2_inv_1"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
