#!/usr/bin/env bash
# Compile and run the power bench on one pair of netlists: run.sh WORK_DIR TOP_NETLIST TILE_NETLIST
set -u

work=$1
top=$2
tile=$3
here=$(dirname "$0")
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
python=${POWER_PYTHON:-python3}

for file in "$top" "$tile" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$models/empty.v"; do
  if [ ! -f "$file" ]; then
    echo "power-netlist FAIL: missing $file"
    exit 1
  fi
done

mkdir -p "$work"
rm -f "$work/sim.vvp" "$work/sim.log"
start=$(date +%s)

# cell wrappers and netlist probes
$python "$here/cell_map.py" --models "$models" --out "$work/cell_map.v" "$top" "$tile" > "$work/prepare.log" 2>&1 &&
  $python "$here/probes.py" --top "$top" --tile "$tile" --out "$work/probes.vh" >> "$work/prepare.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$work/prepare.log"
  echo "power-netlist FAIL: netlist preparation failed, see $work/prepare.log"
  exit 1
fi

# The kit models have edge-sensitive ifnone paths that Icarus does not support; their
# "sorry" notes are dropped from the log, every other message is kept.
iverilog -g2012 -s power_tb -I "$work" -o "$work/sim.vvp" \
  "$here/power_tb.sv" "$work/cell_map.v" "$top" "$tile" \
  "$models"/asap7sc7p5t_*.v "$models/empty.v" > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/compile.log" > "$work/compile.notes"
if [ $status -ne 0 ] || [ ! -f "$work/sim.vvp" ]; then
  tail -20 "$work/compile.notes"
  echo "power-netlist FAIL: compilation failed, see $work/compile.log"
  exit 1
fi
compiled=$(date +%s)

timeout 900 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
finished=$(date +%s)
rm -f "$work/sim.vvp"

grep -h "^probes:\|^cell_map:" "$work/prepare.log"
grep "^- " "$work/sim.log"
result=$(grep "^power-netlist \(PASS\|FAIL\)" "$work/sim.log")
echo "time: compile $((compiled - start)) s, simulation $((finished - compiled)) s"
if [ $status -eq 0 ] && [ "$(echo "$result" | wc -l)" -eq 1 ] && [[ "$result" == "power-netlist PASS"* ]]; then
  echo "$result"
  exit 0
fi
if [ -z "$result" ]; then
  tail -5 "$work/sim.log"
  result="power-netlist FAIL: simulator exit status $status without a bench result, see $work/sim.log"
fi
echo "$result"
exit 1
