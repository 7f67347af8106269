#!/bin/sh
# Bad inputs of the four-state runs: cases.sh DIRECTORY TOP_NETLIST TILE_NETLIST CASE...
# Each case edits a copy of a netlist, names its run and the message that it must cause.
# The target passes only when every case fails with its message.
set -u

directory=$1
top=$2
tile=$3
shift 3
here=$(dirname "$0")
start=$(date +%s)

rm -rf "$directory"
mkdir -p "$directory/netlists"
if ! cp "$top" "$directory/netlists/top.v" || ! cp "$tile" "$directory/netlists/tile.v"; then
    echo "fourstate-cases: FAIL (netlists missing)"
    exit 1
fi
[ $# -gt 0 ] || { echo "fourstate-cases: FAIL (no cases)"; exit 1; }

total=0
caught=0
for path in "$@"; do
    total=$((total + 1))
    name=$(basename "$path" .tcl)
    work=$directory/$name
    mkdir -p "$work"
    run=$(sed -n 's/^# run: //p' "$path" | head -n 1)
    expect=$(sed -n 's/^# expect: //p' "$path" | head -n 1)
    if [ -z "$run" ] || [ -z "$expect" ]; then
        echo "  $name: no run or expect line"
        continue
    fi

    if ! tclsh "$path" "$directory/netlists/top.v" "$directory/netlists/tile.v" "$work" > "$work/edit.log" 2>&1; then
        printf '%s\n' "  $name: edit failed: $(head -n 1 "$work/edit.log")"
        continue
    fi
    case_top=$directory/netlists/top.v
    case_tile=$directory/netlists/tile.v
    [ -e "$work/top.v" ] && case_top=$work/top.v
    [ -e "$work/tile.v" ] && case_tile=$work/tile.v
    if [ "$case_top" = "$directory/netlists/top.v" ] && [ "$case_tile" = "$directory/netlists/tile.v" ]; then
        echo "  $name: the edit wrote no netlist"
        continue
    fi

    line=$("$here/run.sh" "$run" "$work/run" "$case_top" "$case_tile")
    status=$?
    printf '%s\n' "$line" > "$work/verdict.log"
    if [ $status -eq 0 ]; then
        printf '%s\n' "  $name: NOT CAUGHT, $line"
    elif cat "$work/verdict.log" "$work/run/probes.log" "$work/run/sim.log" 2>/dev/null | grep -Eq "$expect"; then
        caught=$((caught + 1))
        printf '%s\n' "  $name: fails as expected, $line"
    else
        printf '%s\n' "  $name: fails without the expected message ($expect), $line"
    fi
done

if [ $caught -eq $total ]; then
    echo "fourstate-cases: PASS ($caught of $total bad cases fail as expected, $(( $(date +%s) - start )) s)"
    exit 0
fi
echo "fourstate-cases: FAIL ($caught of $total bad cases fail as expected, $(( $(date +%s) - start )) s)"
exit 1
