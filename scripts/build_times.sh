#!/bin/sh
# Wall time of each step of `make signoff` and of each flow stage, from
# build/signoff/times.txt (name, start, end in epoch seconds; steps on the
# two sides of a parallel part overlap) and the stages' logs (GNU time's
# elapsed line)
set -eu

times=${1:-build/signoff/times.txt}
if [ ! -s "$times" ]; then
    echo "build_times: no step times in $times" >&2
    exit 1
fi

echo "step                 from (min)  minutes"
awk 'NF != 3 { print "build_times: unparsed line " NR ": " $0 > "/dev/stderr"; bad = 1; exit 1 }
     NR == 1 { first = $2 }
     { printf "%-20s %11.1f %8.1f\n", $1, ($2 - first) / 60, ($3 - $2) / 60; if ($3 > last) last = $3 }
     END { if (bad) exit 1; if (NR < 2) { print "build_times: no step after start" > "/dev/stderr"; exit 1 }
           printf "%-20s %11s %8.1f\n", "whole run", "", (last - first) / 60 }' "$times"

# Elapsed times print as h:mm:ss or m:ss.ss
echo
echo "level            stage          minutes"
for level in port_tile amphibole_trig; do
    for log in build/$level/*.log; do
        [ -f "$log" ] || continue
        line=$(grep -h 'Elapsed (wall clock) time' "$log" | tail -n 1)
        [ -n "$line" ] || continue
        stage=$(basename "$log" .log)
        echo "$line" | awk -v level="$level" -v stage="$stage" '{
            n = split($NF, part, ":")
            seconds = part[n] + 60 * part[n - 1] + (n > 2 ? 3600 * part[n - 2] : 0)
            printf "%-16s %-14s %7.1f\n", level, stage, seconds / 60 }'
    done
done
