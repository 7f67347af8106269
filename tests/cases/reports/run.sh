#!/bin/sh
# IR sum, SLVT share and utilization scripts on every case here, each against its expect line
set -u

cases=tests/cases/reports
out=${REPORTS_CASES_DIR:-build/reports/cases}
openroad="${OPENROAD:-openroad} -python -no_init -no_splash -threads 1"
python=${PYTHON_EXE:-python3}
mkdir -p "$out"

header() {
    sed -n "s/^# $1: //p" "$2" | head -1
}

passed=0
failed=0
caught=0

for case_file in "$cases"/ir_*.jq "$cases"/slvt_*.py "$cases"/utilization_*.py; do
    [ -e "$case_file" ] || continue
    name=$(basename "${case_file%.*}")
    prefix=$out/$name
    rm -f "$prefix".*

    # Bad input
    case $name in
    ir_*)
        tile=$cases/port_tile.report.json
        top=$cases/amphibole_trig.report.json
        level=$(header edits "$case_file")
        case $level in
        port_tile) tile=$prefix.port_tile.json; jq -f "$case_file" "$cases/port_tile.report.json" > "$tile" ;;
        amphibole_trig) top=$prefix.amphibole_trig.json; jq -f "$case_file" "$cases/amphibole_trig.report.json" > "$top" ;;
        *) false ;;
        esac || { echo "FAILED $name: no report could be made (edits: '$level')"; failed=$((failed + 1)); continue; }
        command="$python scripts/ir_sum.py --tile $tile --top $top"
        ;;
    *)
        if ! PYTHONPATH=$cases $openroad "$case_file" "$prefix" > "$prefix.build.log" 2>&1; then
            echo "FAILED $name: the database could not be made, see $prefix.build.log"
            failed=$((failed + 1))
            continue
        fi
        check=${name%%_*}
        [ "$check" = slvt ] && check=slvt_share
        arguments=$(header args "$case_file")
        [ -n "$arguments" ] || { [ "$check" = utilization ] && arguments="--start {db}" || arguments="{db}"; }
        arguments=$(echo "$arguments" | sed "s|{db}|$prefix.odb|g; s|{prefix}|$prefix|g")
        command="$openroad scripts/$check.py $arguments"
        ;;
    esac

    # Verdict
    expect=$(header expect "$case_file" | sed "s|{db}|$prefix.odb|g; s|{prefix}|$prefix|g")
    $command > "$prefix.log" 2>&1
    status=$?
    case $expect in
    PASS*) want=0; kind=PASS ;;
    *) want=1; kind=FAIL ;;
    esac
    verdict=$(grep -E '^(PASS|FAIL) ' "$prefix.log" | tail -1)
    if [ -z "$expect" ]; then
        echo "FAILED $name: the case has no expect line"
        failed=$((failed + 1))
    elif [ $status -eq $want ] && [ "${verdict%% *}" = $kind ] && echo "$verdict" | grep -qF -- "$expect"; then
        echo "ok     $name: $verdict"
        passed=$((passed + 1))
        [ $kind = FAIL ] && caught=$((caught + 1))
    else
        echo "FAILED $name: exit $status, expected '$expect'"
        echo "       got: ${verdict:-$(tail -1 "$prefix.log")}"
        failed=$((failed + 1))
    fi
done

echo "$passed cases behaved as expected ($caught bad inputs failed), $failed did not"
[ $failed -eq 0 ] && [ $caught -gt 0 ]
