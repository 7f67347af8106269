#!/bin/bash
# Runs check_floorplan.tcl on bad variants of a placed database; each must fail with its expected line.
# usage: scripts/check_floorplan_cases.sh LEVEL BASE_DB [SETTINGS]
set -u
level=$1
base=$2
settings=${3:-flow/$level.mk}
cases=tests/cases/floorplan/$level
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
openroad=(openroad -exit -no_init -no_splash -threads "${THREADS:-4}")

run_check() {
  CHECK_LEVEL=$level CHECK_DB=$1 CHECK_SETTINGS=$2 "${openroad[@]}" scripts/check_floorplan.tcl > "$3" 2>&1
}

# The good database must pass, or a case's failure proves nothing.
if ! run_check "$base" "$settings" "$work/base.log"; then
  grep -E '^(FAIL|check_floorplan)' "$work/base.log" || tail -20 "$work/base.log"
  echo "check_floorplan_cases: $base fails the check itself, so no case was judged"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
skipped=0
for case_file in "$cases"/*.tcl "$cases"/*.mk; do
  [ -e "$case_file" ] || continue
  name=$(basename "${case_file%.*}")
  expect=$(sed -n 's/^# expect: //p' "$case_file")
  if grep -q '^# needs: stitched' "$case_file" && [ "${CHECK_SCAN:-stitched}" != stitched ]; then
    echo "skipped $name: the chains are not stitched in $base"
    skipped=$((skipped + 1))
    continue
  fi
  database=$base
  case_settings=$settings

  # A Tcl case edits a copy of the database, a make fragment overrides settings.
  if [[ $case_file == *.tcl ]]; then
    database=$work/$name.odb
    printf 'read_db %s\nsource %s\nwrite_db %s\n' "$base" "$case_file" "$database" > "$work/$name.edit.tcl"
    if ! "${openroad[@]}" "$work/$name.edit.tcl" > "$work/$name.edit.log" 2>&1; then
      echo "FAILED $name: the bad database could not be made"
      tail -5 "$work/$name.edit.log"
      failed=$((failed + 1))
      continue
    fi
  else
    case_settings=$work/$name.mk
    cat "$settings" "$case_file" > "$case_settings"
  fi

  run_check "$database" "$case_settings" "$work/$name.log"
  status=$?
  if [ -n "$expect" ] && [ $status -eq 1 ] && grep -q "^$expect" "$work/$name.log"; then
    echo "ok $name: $(grep -m1 "^$expect" "$work/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, expected a line '$expect'"
    grep -E '^(FAIL|check_floorplan)' "$work/$name.log" | head -5
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed, $skipped skipped"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
