#!/bin/bash
# Compiles one level's shift bench with its netlists in Icarus and runs it
# usage: tb/scan/shift.sh RUN_DIR BENCH_DIR NETLIST...
set -u
run=$1
bench=$2
shift 2
kit=${SCAN_KIT_MODELS:?SCAN_KIT_MODELS is not set}
limit=${SCAN_TIMEOUT:-3600}
mkdir -p "$run"
rm -f "$run/shift.vvp" "$run/shift.log"

start=$(date +%s)
if ! iverilog -g2012 -o "$run/shift.vvp" -s scan_shift_tb "$bench/cells.v" "$@" "$bench/bench.v" \
     "$kit"/asap7sc7p5t_*.v > "$run/compile.log" 2>&1; then
  # The kit's flop models draw a "sorry" for each edge-sensitive ifnone path, which Icarus ignores
  grep -v 'sorry: ifnone' "$run/compile.log" | tail -20
  echo "scan shift: compilation failed, see $run/compile.log"
  exit 2
fi
compiled=$(date +%s)

timeout "$limit" vvp -n "$run/shift.vvp" > "$run/shift.log" 2>&1
status=$?
finished=$(date +%s)
grep -E '^(chain [0-9]|SCAN|[0-9]+ edges)' "$run/shift.log" | head -80
echo "scan shift: compiled in $((compiled - start)) s, ran in $((finished - compiled)) s"

# Exit 0 on a pass, 1 on a judged failure and 2 without a verdict. The compiled top
# takes most of a gigabyte, so it is kept only after a failure.
if [ $status -eq 0 ] && grep -qx 'SCAN PASS' "$run/shift.log" && ! grep -q '^SCAN FAIL' "$run/shift.log"; then
  rm -f "$run/shift.vvp"
  exit 0
fi
if [ $status -eq 0 ] && grep -qx 'SCAN FAIL' "$run/shift.log"; then
  exit 1
fi
echo "scan shift: no verdict from $run/shift.log (vvp exit $status, time limit $limit s)"
exit 2
