#!/bin/sh
# No setting that only the tile's level file exports may reach the top's stage
# scripts through the environment of a make of the tile's level, as under
# make signoff (run r29: the tile's scan enable tree and threshold swaps were
# made at the top). check_level_env.sh [--cases]: with --cases, each bad case
# in tests/cases/level_env must make the check fail.
set -eu

tile_only=$(sed -n 's/^export \([A-Z_0-9]*\) *[:?+]*=.*/\1/p' flow/port_tile.mk | sort -u)
top_set=$(sed -n 's/^\(export \)\{0,1\}\([A-Z_0-9]*\) *[:?+]*=.*/\2/p' flow/amphibole_trig.mk flow/config.mk | sort -u)
if [ -z "$tile_only" ]; then
    echo "check_level_env: no exported setting found in flow/port_tile.mk" >&2
    exit 2
fi

# check ARGS: 0 when no tile-only setting reaches the top's environment
check() {
    env_file=$(mktemp)
    if ! make -s --no-print-directory level-env-parent LEVEL_ENV_ARGS="$1" > "$env_file"; then
        echo "check_level_env: the top's environment could not be read" >&2
        rm -f "$env_file"
        exit 2
    fi
    if ! grep -q '^LEVEL=amphibole_trig$' "$env_file"; then
        echo "check_level_env: no LEVEL=amphibole_trig in the top's environment" >&2
        rm -f "$env_file"
        exit 2
    fi
    leaks=""
    for name in $tile_only; do
        if echo "$top_set" | grep -qx "$name"; then
            continue
        fi
        if grep -q "^$name=" "$env_file"; then
            leaks="$leaks $name"
        fi
    done
    rm -f "$env_file"
    if [ -n "$leaks" ]; then
        echo "tile settings in the top's environment:$leaks"
        return 1
    fi
    return 0
}

if [ "${1:-}" = --cases ]; then
    cases=$(ls tests/cases/level_env/*.args 2>/dev/null || true)
    if [ -z "$cases" ]; then
        echo "check_level_env: no bad case in tests/cases/level_env" >&2
        exit 2
    fi
    missed=0
    for case in $cases; do
        if check "$(cat "$case")"; then
            echo "MISSED $(basename "$case"): the check passed"
            missed=$((missed + 1))
        else
            echo "caught $(basename "$case")"
        fi
    done
    [ $missed -eq 0 ] || exit 1
    echo "level-env cases: all caught"
    exit 0
fi

check ""
echo "level-env: no tile setting reaches the top's stages"
