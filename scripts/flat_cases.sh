#!/bin/bash
# Runs the flat timing checks on the small good case, which must pass, and on each bad case, which must fail
# usage: scripts/flat_cases.sh [CASE...]   (from the project's root)
set -u
cases_dir=tests/cases/flat
work=${FLAT_CASES_DIR:-build/flat/cases}
make_flat=(make --no-print-directory -f scripts/flat.mk)
rm -rf "$work"
mkdir -p "$work"
mapfile -t base_vars < "$cases_dir/base.vars"
if ! tclsh "$cases_dir/spef.tcl" "$work/design"; then
  echo "flat_cases: the parasitics of the small design could not be written"
  exit 1
fi
base_vars+=("FLAT_TILE_SPEF=$work/design/tile.spef" "FLAT_TOP_SPEF=$work/design/top.spef")

# The good case must pass both targets, or a failing case proves nothing.
if ! "${make_flat[@]}" flat-timing port-skew FLAT_DIR="$work/base" "${base_vars[@]}" > "$work/base.log" 2>&1; then
  tail -30 "$work/base.log"
  echo "flat_cases: the good case fails, so no bad case was judged"
  exit 1
fi
echo "ok base: flat-timing and port-skew pass"

value_of() {
  local name=$1 line
  for line in "${vars[@]}"; do
    if [[ $line == "$name="* ]]; then
      echo "${line#*=}"
      return
    fi
  done
}

passed=0
failed=0
if [ $# -gt 0 ]; then
  case_files=("$@")
else
  case_files=("$cases_dir"/*.case)
fi
for case_file in "${case_files[@]}"; do
  name=$(basename "$case_file" .case)
  case_work=$work/$name
  mkdir -p "$case_work"
  vars=("${base_vars[@]}")
  report=""
  expect=""
  problem=""

  while IFS= read -r line; do
    case $line in
      "#"* | "") ;;
      "set: "*)
        vars+=("${line#set: }") ;;
      "expect: "*)
        expect=${line#expect: } ;;
      "report: "*)
        report=${line#report: }
        cp -r "$work/base/." "$case_work/" ;;
      "edit: "*)
        read -r variable expression <<< "${line#edit: }"
        source_file=$(value_of "$variable")
        copy=$case_work/$(basename "$source_file")
        sed -e "$expression" "$source_file" > "$copy" || problem="sed failed on $source_file"
        cmp -s "$source_file" "$copy" && problem="'$expression' changes nothing in $source_file"
        vars+=("$variable=$copy") ;;
      "edit-dir: "*)
        read -r variable file expression <<< "${line#edit-dir: }"
        source_dir=$(value_of "$variable")
        copy=$case_work/$(basename "$source_dir")
        rm -rf "$copy"
        cp -r "$source_dir" "$copy"
        sed -i -e "$expression" "$copy/$file" || problem="sed failed on $copy/$file"
        cmp -s "$source_dir/$file" "$copy/$file" && problem="'$expression' changes nothing in $source_dir/$file"
        vars+=("$variable=$copy") ;;
      "edit-report: "*)
        read -r file expression <<< "${line#edit-report: }"
        sed -i -e "$expression" "$case_work/$file" || problem="sed failed on $file"
        cmp -s "$work/base/$file" "$case_work/$file" && problem="'$expression' changes nothing in $file" ;;
      *)
        problem="unparsed line in $case_file: $line" ;;
    esac
  done < "$case_file"
  if [ -z "$expect" ]; then
    problem="$case_file has no expect line"
  fi
  if [ -n "$problem" ]; then
    echo "FAILED $name: $problem"
    failed=$((failed + 1))
    continue
  fi

  # A report case judges edited copies of the good case's reports, a make case runs the targets.
  if [ -n "$report" ]; then
    read -r task runs <<< "$report"
    FLAT_BALANCE_PS=${FLAT_BALANCE_PS:?} FLAT_HOLD_FLOOR_PS=${FLAT_HOLD_FLOOR_PS:?} \
      tclsh scripts/flat_check.tcl "$task" "$case_work" $runs > "$case_work/run.log" 2>&1
  else
    "${make_flat[@]}" flat-timing port-skew FLAT_DIR="$case_work" "${vars[@]}" > "$case_work/run.log" 2>&1
  fi
  status=$?
  if [ $status -ne 0 ] && grep -Eq -- "$expect" "$case_work/run.log"; then
    echo "ok $name: $(grep -Em1 -- "$expect" "$case_work/run.log")"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, expected a line matching '$expect'"
    grep -E 'FAIL|Error|error' "$case_work/run.log" | head -5
    failed=$((failed + 1))
  fi
done

echo "$passed bad cases failed as expected, $failed did not"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
