#!/bin/bash
# Runs the scan trace and shift simulation on each bad case and expects the failure it names
# usage: tb/scan/run_cases.sh CASE_FILE WORK_DIR BASE=TRACED_DIR...
set -u
case_file=$1
work=$2
shift 2
python=${SCAN_PYTHON:-python3}

declare -A bases
for entry in "$@"; do
  bases[${entry%%=*}]=${entry#*=}
done

trim() {
  local text=$1
  text=${text#"${text%%[![:space:]]*}"}
  printf '%s' "${text%"${text##*[![:space:]]}"}"
}

passed=0
failed=0
while IFS='|' read -r name base edit expect simulation; do
  name=$(trim "$name")
  [ -z "$name" ] || [ "${name:0:1}" = "#" ] && continue
  base=$(trim "$base")
  edit=$(trim "$edit")
  expect=$(trim "$expect")
  simulation=$(trim "$simulation")
  traced=${bases[$base]:-}
  run=$work/$name
  rm -rf "$run"
  mkdir -p "$run"

  if [ -z "$traced" ] || [ ! -f "$traced/trace.json" ]; then
    echo "FAILED $name: no traced good netlist for base '$base'"
    failed=$((failed + 1))
    continue
  fi

  # The edit goes into copies of the base's netlists, in the order of its trace arguments
  read -ra edit_words <<< "$edit"
  if ! $python tests/cases/scan/break_chain.py --trace "$traced/trace.json" --out-dir "$run" "${edit_words[@]}" \
       > "$run/edit.log" 2>&1; then
    echo "FAILED $name: $(tail -1 "$run/edit.log")"
    failed=$((failed + 1))
    continue
  fi
  awk -v run="$run" 'previous == "--netlist" { print run "/netlist_" count++ ".v"; previous = ""; next }
                     { print; previous = $0 }' "$traced/trace.args" > "$run/trace.args"
  netlists=()
  while read -r netlist; do
    netlists+=("$netlist")
  done < <(awk 'previous == "--netlist" { print } { previous = $0 }' "$run/trace.args")

  $python tb/scan/trace_chains.py @"$run/trace.args" > "$run/trace.log" 2>&1
  status=$?
  trace_line=$(grep -m1 -F "$expect" "$run/trace.log" | grep '^FAIL ')
  if [ $status -ne 1 ] || [ -z "$trace_line" ]; then
    echo "FAILED $name: trace exit $status without a FAIL line naming '$expect' (see $run/trace.log)"
    failed=$((failed + 1))
    continue
  fi

  shift_line="simulation not run for this case"
  if [ "$simulation" = fail ]; then
    bash tb/scan/shift.sh "$run" "$traced" "${netlists[@]}" < /dev/null > "$run/shift.out" 2>&1
    status=$?
    rm -f "$run/shift.vvp"
    if [ $status -ne 1 ]; then
      echo "FAILED $name: simulation exit $status where SCAN FAIL was expected (see $run/shift.out)"
      failed=$((failed + 1))
      continue
    fi
    shift_line=$(grep -m1 '^SCAN FAIL ' "$run/shift.log")
  elif [ "$simulation" != "-" ]; then
    echo "FAILED $name: simulation expectation '$simulation' is neither fail nor -"
    failed=$((failed + 1))
    continue
  fi

  echo "ok $name: $(head -1 "$run/edit.log" | sed 's/^break_chain: //')"
  echo "   trace: ${trace_line:0:200}"
  echo "   shift: ${shift_line:0:200}"
  passed=$((passed + 1))
done < "$case_file"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
