#!/bin/sh
# Landing checks, run by `make ci` from the project's root
set -u

log=build/ci
rm -rf "$log"
mkdir -p "$log"

# Each step runs in the background with its own log and exit code
step() {
    name=$1
    shift
    echo "ci: start $name: $*"
    ( "$@" > "$log/$name.log" 2>&1; echo $? > "$log/$name.rc" ) &
}

verdict() {
    name=$1
    rc=$(cat "$log/$name.rc" 2>/dev/null || echo missing)
    if [ "$rc" = 0 ]; then
        echo "ci: pass $name"
    else
        echo "ci: FAIL $name (exit $rc), last lines of $log/$name.log:"
        tail -25 "$log/$name.log" 2>/dev/null
        failed="$failed $name"
    fi
}

failed=""

# RTL, benches, mutants and line and branch coverage at both levels, beside the tile's flow
# and the top's synthesis.
# The tile is also placed so that the top's early run reads its timing view.
step tile_function signoff run signoff/port_tile.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci_port_tile
step top_function signoff run signoff/amphibole_trig.toml --only lock,design,bench,mutants,coverage -j 5 --out build/signoff/ci_amphibole_trig
step tile_flow sh -c "make ci-flow THREADS=4 && make views VIEW_STAGE=5_place THREADS=4"
step top_synth make LEVEL=amphibole_trig synth THREADS=2
wait
for name in tile_function top_function tile_flow top_synth; do
    verdict "$name"
done

# Constraints and taps on what was placed or synthesized, and the power intent
# against the top's netlist
if [ -f build/port_tile/4_gpl.odb ]; then
    step tile_early signoff run signoff/port_tile.toml --early build/port_tile/4_gpl.odb -j 4 --out build/signoff/ci_port_tile.early
fi
if [ -f build/amphibole_trig/1_synth.v ]; then
    step top_early signoff run signoff/amphibole_trig.toml --early build/amphibole_trig/1_synth.v -j 4 --out build/signoff/ci_amphibole_trig.early
    step top_upf python3 scripts/check_upf.py --upf upf/amphibole_trig.upf --netlist build/amphibole_trig/1_synth.v --tile-upf upf/port_tile.upf
    step upf_cases bash scripts/check_upf_cases.sh
fi

# Floorplan and scan targets on the placed tile, and the check's own bad cases
if [ -f build/port_tile/4_gpl.odb ]; then
    step tile_floorplan env CHECK_LEVEL=port_tile CHECK_DB=build/port_tile/4_gpl.odb CHECK_SCAN=swapped \
        openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl
    step floorplan_cases env CHECK_SCAN=swapped THREADS=2 bash scripts/check_floorplan_cases.sh port_tile build/port_tile/4_gpl.odb
fi

# No tile setting reaches the top's stages under a make of the tile's level,
# and the check fails on its bad case
step level_env sh -c "sh scripts/check_level_env.sh && sh scripts/check_level_env.sh --cases"

# The build comparison on its small good and bad cases
step compare_cases bash scripts/compare_cases.sh
wait
for name in tile_early top_early top_upf upf_cases tile_floorplan floorplan_cases level_env compare_cases; do
    verdict "$name"
done

if [ -n "$failed" ]; then
    echo "ci: FAILED:$failed"
    exit 1
fi
echo "ci: all steps passed"
