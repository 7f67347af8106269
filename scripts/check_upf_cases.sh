#!/bin/bash
# Runs check_upf.py on bad variants of the top's UPF and netlist; each must fail with its expected line.
# usage: scripts/check_upf_cases.sh [UPF] [NETLIST] [TILE_UPF]
set -u
upf=${1:-upf/amphibole_trig.upf}
netlist=${2:-build/amphibole_trig/1_synth.v}
tile_upf=${3:-upf/port_tile.upf}
cases=tests/cases/upf
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The good inputs must pass, or a case's failure proves nothing.
if ! python3 scripts/check_upf.py --upf "$upf" --netlist "$netlist" --tile-upf "$tile_upf" > "$work/base.log" 2>&1; then
  grep -E '^(FAIL|check_upf)' "$work/base.log" || tail -20 "$work/base.log"
  echo "check_upf_cases: $upf and $netlist fail the check themselves, so no case was judged"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for case_file in "$cases"/*.sed; do
  [ -e "$case_file" ] || continue
  name=$(basename "$case_file" .sed)
  expect=$(sed -n 's/^# expect: //p' "$case_file")

  # A case is a sed script on a copy of the top's UPF, the tile's UPF or the netlist.
  case_upf=$upf
  case_netlist=$netlist
  case_tile_upf=$tile_upf
  if [[ $name == *.tile ]]; then
    case_tile_upf=$work/$name
    sed -f "$case_file" "$tile_upf" > "$case_tile_upf"
    original=$tile_upf
    edited=$case_tile_upf
  elif [[ $name == *.upf ]]; then
    case_upf=$work/$name
    sed -f "$case_file" "$upf" > "$case_upf"
    original=$upf
    edited=$case_upf
  else
    case_netlist=$work/$name
    sed -f "$case_file" "$netlist" > "$case_netlist"
    original=$netlist
    edited=$case_netlist
  fi
  if cmp -s "$original" "$edited"; then
    echo "FAILED $name: the edit changed nothing in $original"
    failed=$((failed + 1))
    continue
  fi

  python3 scripts/check_upf.py --upf "$case_upf" --netlist "$case_netlist" --tile-upf "$case_tile_upf" \
    > "$work/$name.log" 2>&1
  status=$?
  if [ -n "$expect" ] && [ $status -eq 1 ] && grep -q "^$expect" "$work/$name.log"; then
    echo "ok $name: $(grep -m1 "^$expect" "$work/$name.log" | cut -c1-200)"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, expected a line '$expect'"
    grep -E '^(FAIL|check_upf|Traceback)' "$work/$name.log" | head -5
    failed=$((failed + 1))
  fi
  rm -f "$edited"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
