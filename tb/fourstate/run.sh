#!/bin/sh
# One four-state run: run.sh reset|tile_x DIRECTORY TOP_NETLIST [TILE_NETLIST]
set -u

run=$1
directory=$2
top=$3
tile=${4:-}
here=$(dirname "$0")
kit=${FOURSTATE_KIT:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
label=fourstate-$(echo "$run" | tr _ -)
start=$(date +%s)

verdict() {
    printf '%s\n' "$label: $1 ($(( $(date +%s) - start )) s, $directory) $2"
    [ "$1" = PASS ]
    exit $?
}

rm -rf "$directory"
mkdir -p "$directory"

# Netlists are copied first, so that a synthesis rerun cannot change them mid-run
cp "$top" "$directory/top.v" || verdict FAIL "top netlist $top missing"
case $run in
    reset)
        [ -n "$tile" ] || verdict FAIL "no tile netlist given"
        cp "$tile" "$directory/tile.v" || verdict FAIL "tile netlist $tile missing"
        netlists="$directory/top.v $directory/tile.v"
        extra="$directory/tile.v"
        defines=""
        ;;
    tile_x)
        netlists="$directory/top.v"
        tclsh "$here/clamp_probes.tcl" "$directory/top.v" "$directory/probes.v" > "$directory/probes.log" 2>&1 ||
            verdict FAIL "clamp structure: $(grep -m 1 'clamp_probes: \(tile\|no\|found\|unexpected\|u_tile\)' "$directory/probes.log" || tail -n 1 "$directory/probes.log")"
        extra="$here/port_tile_x.sv $directory/probes.v"
        defines=-DTILE_X
        ;;
    *)
        verdict FAIL "unknown run $run"
        ;;
esac

# Kit cell models, with wrappers for the LVT and SLVT flavours
models=$(ls "$kit"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
[ "$(echo "$models" | wc -w)" -eq 5 ] || verdict FAIL "kit cell models not found in $kit"
tclsh "$here/cell_map.tcl" "$kit" "$directory/cells.v" $netlists > "$directory/cells.log" 2>&1 ||
    verdict FAIL "cell models: $(tail -n 1 "$directory/cells.log")"

# Compile. The kit's sequential models give three notes on ifnone paths, which Icarus
# ignores; any other message fails the run, since a port width mismatch is only a warning.
timeout 300 iverilog -g2012 $defines -s fourstate_tb -o "$directory/sim.vvp" rtl/trig_pkg.sv \
    "$directory/cells.v" $models "$kit/empty.v" "$directory/top.v" $extra "$here/fourstate_tb.sv" \
    > "$directory/compile.log" 2>&1 || verdict FAIL "compile: $(grep -m 1 -v 'sorry: ifnone' "$directory/compile.log")"
if grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$directory/compile.log" | grep -q .; then
    verdict FAIL "compile: $(grep -m 1 -v 'sorry: ifnone' "$directory/compile.log")"
fi

# Simulate
timeout 300 vvp -n "$directory/sim.vvp" > "$directory/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && verdict FAIL "simulation timed out after 300 s"
summary=$(grep -m 1 'cycles checked' "$directory/sim.log" | sed 's/^FOURSTATE //')
if [ $status -eq 0 ] && grep -qx "FOURSTATE PASS $run" "$directory/sim.log" &&
   ! grep -q '^FOURSTATE \(FAIL\|ERROR\|UNKNOWN\)' "$directory/sim.log"; then
    verdict PASS "$summary"
fi
verdict FAIL "$summary; first: $(grep -m 1 '^FOURSTATE \(ERROR\|UNKNOWN\)' "$directory/sim.log" | sed 's/^FOURSTATE //')"
