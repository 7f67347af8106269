#!/bin/sh
# Usage: compare.sh COMMITTED BUILT [COMMITTED BUILT]...
# Each committed copy must equal the one just built.
set -u

status=0
while [ $# -ge 2 ]; do
    committed=$1
    built=$2
    shift 2
    if [ ! -f "$committed" ] || [ ! -f "$built" ]; then
        echo "FAIL $committed: missing $( [ -f "$committed" ] && echo "$built" || echo "$committed" )"
        status=1
    elif cmp -s "$committed" "$built"; then
        echo "ok   $committed"
    else
        echo "FAIL $committed differs from $built, which may be copied over it after a review:"
        diff "$committed" "$built" | head -10
        status=1
    fi
done
if [ $# -ne 0 ]; then
    echo "FAIL unpaired argument $1"
    status=1
fi
exit $status
