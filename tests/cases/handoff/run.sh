#!/bin/sh
# Pin order, bump map, manifest, scan arcs and the committed copies' comparison on every case here, each against its expect line
set -u

cases=tests/cases/handoff
out=${HANDOFF_CASES_DIR:-build/handoff-work/cases}
python=${PYTHON_EXE:-python3}
openroad="${OPENROAD:-openroad} -no_init -no_splash -threads 1 -exit"
sta="${STA:-sta} -no_init -no_splash -threads 1 -exit"
grid=${BUMP_GRID:---pitch 50 --first 25 --pad-half 8}
committed=doc/handoff/port_tile.pins
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

expectation() {
    sed -n '1s/^# expect: *//p' "$1"
}

# judge NAME EXPECTATION STATUS LOG
judge() {
    if [ -z "$2" ]; then
        result="no expectation on its first line"
    elif [ "$2" = pass ]; then
        if [ "$3" -eq 0 ]; then result=ok; else result="expected to pass, exit $3"; fi
    elif [ "$3" -ne 0 ] && grep -qF "$2" "$4"; then
        result=ok
    else
        result="expected to fail with '$2', exit $3"
    fi
    if [ "$result" = ok ]; then
        passed=$((passed + 1))
        echo "PASS $1 ($2)"
    else
        failed=$((failed + 1))
        echo "FAIL $1: $result (see $4)"
    fi
}

# bump maps
for case_file in "$cases"/bumps_*.toml signoff/amphibole_trig.bumps.toml; do
    name=$(basename "$case_file" .toml)
    expect=$(expectation "$case_file")
    [ "$case_file" = signoff/amphibole_trig.bumps.toml ] && expect=pass
    # shellcheck disable=SC2086
    "$python" flow/handoff/bump_map.py "$case_file" "$out/$name.bumps" $grid > "$out/$name.log" 2>&1
    judge "$name" "$expect" $? "$out/$name.log"
done

# pin order of a small placed design
for case_file in "$cases"/pins_*.tcl; do
    name=$(basename "$case_file" .tcl)
    [ "$name" = pins_tiny ] && continue
    if ! CASE=$case_file CASE_DB=$out/$name.odb $openroad tests/cases/handoff/pins_tiny.tcl > "$out/$name.build.log" 2>&1; then
        echo "FAIL $name: the case's database was not built (see $out/$name.build.log)"
        failed=$((failed + 1))
        continue
    fi
    HANDOFF_DB=$out/$name.odb HANDOFF_PINS=$out/$name.pins $openroad flow/handoff/pins.tcl > "$out/$name.log" 2>&1
    judge "$name" "$(expectation "$case_file")" $? "$out/$name.log"
done

# stale committed pin order
if [ ! -f "$committed" ]; then
    echo "FAIL no $committed to build the cases from"
    failed=$((failed + 1))
fi
for case_file in "$cases"/pins_*.sed; do
    name=$(basename "$case_file" .sed)
    sed -f "$case_file" "$committed" > "$out/$name.pins"
    if cmp -s "$committed" "$out/$name.pins"; then
        echo "FAIL $name: the case changes nothing in $committed"
        failed=$((failed + 1))
        continue
    fi
    sh flow/handoff/compare.sh "$out/$name.pins" "$committed" > "$out/$name.log" 2>&1
    judge "$name" "$(expectation "$case_file")" $? "$out/$name.log"
done
cp "$committed" "$out/pins_equal.pins"
sh flow/handoff/compare.sh "$out/pins_equal.pins" "$committed" > "$out/pins_equal.log" 2>&1
judge pins_equal pass $? "$out/pins_equal.log"
sh flow/handoff/compare.sh "$committed" "$out/pins_not_built.pins" > "$out/pins_not_built.log" 2>&1
judge pins_not_built missing $? "$out/pins_not_built.log"

# manifest
for case_file in "$cases"/manifest_*.lib; do
    name=$(basename "$case_file" .lib)
    mkdir -p "$out/$name/lib"
    cp "$case_file" "$out/$name/lib/amphibole_trig_ss.lib"
    "$python" flow/handoff/manifest.py --dir "$out/$name" --run case --commit 0000000 \
        lib/amphibole_trig_ss.lib="$case_file" > "$out/$name.log" 2>&1
    judge "$name" "$(expectation "$case_file")" $? "$out/$name.log"
done
mkdir -p "$out/manifest_empty/gds"
: > "$out/manifest_empty/gds/port_tile.gds"
"$python" flow/handoff/manifest.py --dir "$out/manifest_empty" --run case --commit 0000000 \
    gds/port_tile.gds=none > "$out/manifest_empty.log" 2>&1
judge manifest_empty "missing or empty" $? "$out/manifest_empty.log"

# joined netlist of both levels, from the flat timing cases' small tile and top
for case_file in "$cases"/flat_link_*.sed; do
    name=$(basename "$case_file" .sed)
    cat tests/cases/flat/tile.v tests/cases/flat/top.v | sed -f "$case_file" > "$out/$name.v"
    HANDOFF_FLAT=$out/$name.v HANDOFF_LIBS=$LIBS_SS HANDOFF_TOP=amphibole_trig HANDOFF_TILE=port_tile HANDOFF_TILE_COUNT=2 \
        HANDOFF_PHYSICAL_CELLS="$TAP_CELL $FILL_CELLS" $sta flow/handoff/flat_link.tcl > "$out/$name.log" 2>&1
    judge "$name" "$(expectation "$case_file")" $? "$out/$name.log"
done

# scan arcs of a small view under the case's constraints
for case_file in "$cases"/scan_arcs_*.sdc; do
    name=$(basename "$case_file" .sdc)
    if ! CASE=$case_file CASE_LIB=$out/$name.lib $openroad tests/cases/handoff/scan_arcs_view.tcl > "$out/$name.build.log" 2>&1; then
        echo "FAIL $name: the case's view was not written (see $out/$name.build.log)"
        failed=$((failed + 1))
        continue
    fi
    HANDOFF_LIB=$out/$name.lib HANDOFF_SCAN_WIDTH=2 $sta flow/handoff/scan_arcs.tcl > "$out/$name.log" 2>&1
    judge "$name" "$(expectation "$case_file")" $? "$out/$name.log"
done
if [ -f "$out/scan_arcs_good.lib" ]; then
    HANDOFF_LIB=$out/scan_arcs_good.lib HANDOFF_SCAN_WIDTH=1 $sta flow/handoff/scan_arcs.tcl > "$out/scan_arcs_width.log" 2>&1
    judge scan_arcs_width "beyond the 1 scan bits" $? "$out/scan_arcs_width.log"
    head -n 150 "$out/scan_arcs_good.lib" > "$out/scan_arcs_cut.lib"
    HANDOFF_LIB=$out/scan_arcs_cut.lib HANDOFF_SCAN_WIDTH=2 $sta flow/handoff/scan_arcs.tcl > "$out/scan_arcs_cut.log" 2>&1
    judge scan_arcs_cut "syntax error" $? "$out/scan_arcs_cut.log"
else
    echo "FAIL scan_arcs_width, scan_arcs_cut: no view of scan_arcs_good to edit"
    failed=$((failed + 1))
fi

# The remaining cases edit the views of the last make handoff, and fail where there are none
views_missing=""
for file in "$HANDOFF_DIR/sdc/amphibole_trig_func.sdc" "$HANDOFF_WORK/func.read.sdc" "$HANDOFF_TOP_DB" "$HANDOFF_TOP_SPEF" \
    "$HANDOFF_TILE_DB" "$HANDOFF_TILE_SPEF" "$TILE_VIEW_DIR/port_tile_ss.lib"; do
    [ -f "$file" ] || views_missing="$views_missing $file"
done
if [ -n "$views_missing" ]; then
    echo "FAIL the cases on the hand-off views can't run, missing:$views_missing"
    failed=$((failed + 1))
else
    # self-contained constraints, read alone
    for case_file in "$cases"/sdc_*.sed; do
        name=$(basename "$case_file" .sed)
        sed -f "$case_file" "$HANDOFF_DIR/sdc/amphibole_trig_func.sdc" > "$out/$name.sdc"
        HANDOFF_DB=$HANDOFF_TOP_DB HANDOFF_OUT=$out/$name.sdc HANDOFF_AS_READ=$HANDOFF_WORK/func.read.sdc \
            HANDOFF_AS_CHECKED=$out/$name.checked.sdc EXTRA_LIBS_SS=$TILE_VIEW_DIR/port_tile_ss.lib \
            $openroad flow/handoff/sdc_check.tcl > "$out/$name.log" 2>&1
        judge "$name" "$(expectation "$case_file")" $? "$out/$name.log"
    done

    # inlining
    for case_file in "$cases"/sdc_*.sdc; do
        name=$(basename "$case_file" .sdc)
        HANDOFF_SDC=$case_file HANDOFF_DB=$HANDOFF_TOP_DB HANDOFF_SPEF=$HANDOFF_TOP_SPEF HANDOFF_OUT=$out/$name.out.sdc \
            HANDOFF_AS_READ=$out/$name.read.sdc EXTRA_LIBS_SS=$TILE_VIEW_DIR/port_tile_ss.lib \
            $openroad flow/handoff/sdc.tcl > "$out/$name.log" 2>&1
        judge "$name" "$(expectation "$case_file")" $? "$out/$name.log"
    done

    # parasitics of a Liberty view
    for case_file in "$cases"/liberty_*.awk; do
        name=$(basename "$case_file" .awk)
        awk -f "$case_file" "$HANDOFF_TILE_SPEF" > "$out/$name.spef"
        HANDOFF_CORNER=ss HANDOFF_DB=$HANDOFF_TILE_DB HANDOFF_SPEF=$out/$name.spef HANDOFF_SDC=constraints/port_tile/view.sdc \
            HANDOFF_LIB=$out/$name.lib HANDOFF_AS_READ=$out/$name.read.sdc EXTRA_LIBS_SS= \
            $openroad flow/handoff/liberty.tcl > "$out/$name.log" 2>&1
        judge "$name" "$(expectation "$case_file")" $? "$out/$name.log"
    done
    for case_file in "$cases"/liberty_*.sdc; do
        name=$(basename "$case_file" .sdc)
        HANDOFF_CORNER=ss HANDOFF_DB=$HANDOFF_TILE_DB HANDOFF_SPEF=$HANDOFF_TILE_SPEF HANDOFF_SDC=$case_file \
            HANDOFF_LIB=$out/$name.lib HANDOFF_AS_READ=$out/$name.read.sdc EXTRA_LIBS_SS= \
            $openroad flow/handoff/liberty.tcl > "$out/$name.log" 2>&1
        judge "$name" "$(expectation "$case_file")" $? "$out/$name.log"
    done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
