#!/bin/sh
# Bump map, manifest and the committed copies' comparison on every case here, each against its expect line
set -u

cases=tests/cases/handoff
out=${HANDOFF_CASES_DIR:-build/handoff-work/cases}
python=${PYTHON_EXE:-python3}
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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
