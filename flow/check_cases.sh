#!/bin/bash
# Runs every flow check case and expects the failure that its first line names
set -u

passed=0
failed=0
for case in "$@"; do
  name=$(basename "$case" .tcl)
  expect=$(sed -n '1s/^# expect: *//p' "$case")
  log=$BUILD_DIR/$name.log
  CASE=$case $OPENROAD -no_init -no_splash -exit $FLOW_DIR/check_case.tcl > "$log" 2>&1
  status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "passed its checks" "$log"; then
      result=ok
    else
      result="expected to pass, exit $status"
    fi
  elif [ -z "$expect" ]; then
    result="no expectation on its first line"
  elif [ $status -ne 0 ] && grep -q "^FLOW CHECK FAILED: $expect:" "$log"; then
    result=ok
  else
    result="expected check $expect to fail, exit $status"
  fi
  if [ "$result" = ok ]; then
    passed=$((passed + 1))
    echo "PASS $name ($expect)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $result (see $log)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
