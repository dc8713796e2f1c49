#!/usr/bin/env bash
# Floorplan check on its test layouts: the good floorplan must pass, each faulty one must fail
# and name its fault. The cases keep the outline, rows, SRAMs and pins of a floorplan DEF. The
# faulty ones are made from the good one under build/.
set -u
cd "$(dirname "$0")/.."

cases=build/floorplan_cases
mkdir -p "$cases"
python3 tests/make_floorplan_cases.py rotate tests/cases/floorplan_good.def \
  "$cases/floorplan_rotated_macro.def" sb_ping_even.u_macro W || exit 1

passed=0
failed=0

run_case() {
  local def=$1 expected_status=$2 expected_text=$3
  local output status
  output=$(DEF_FILE=$def CONFIG_FILE=flow/config.mk CHECK_STAGE=floorplan \
    openroad -no_init -no_splash -exit flow/check_floorplan.tcl 2>&1)
  status=$?
  if [ "$status" -eq "$expected_status" ] && grep -qF -- "$expected_text" <<< "$output"; then
    echo "PASS $def"
    passed=$((passed + 1))
  else
    echo "FAIL $def: exit $status, expected $expected_status with \"$expected_text\""
    grep -E '^(FAIL|ok|--)' <<< "$output" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

run_case tests/cases/floorplan_good.def 0 "floorplan check passed"
run_case "$cases/floorplan_rotated_macro.def" 1 "sb_ping_even orientation R90, planned R0"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
