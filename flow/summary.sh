#!/bin/bash
# Prints one line per stage of a build folder: run time, peak memory, cells, utilization and slack
set -u
build=$1

printf '%-12s %9s %8s %7s %6s %9s %11s %9s\n' stage wall_s peak_MB cells util_% wns_ps tns_ps hold_ps
for stage in 1_synth 2_floorplan 3_pdn 4_gpl 5_place; do
  log=$build/$stage.log
  [ -f "$log" ] || continue
  wall=$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' "$log" | awk -F: '{ s = 0; for (i = 1; i <= NF; i++) s = s * 60 + $i; print s }')
  peak=$(sed -n 's/.*Maximum resident set size (kbytes): //p' "$log" | awk '{ printf "%.0f", $1 / 1024 }')
  report=$build/$stage.rpt
  cells=- util=- wns=- tns=- hold=-
  if [ "$stage" = 1_synth ]; then
    cells=$(awk '/cells$/ { print $1; exit }' "$build/1_synth.stat.rpt" 2>/dev/null)
  elif [ -f "$report" ]; then
    cells=$(sed -n 's/^cells \([0-9]*\),.*/\1/p' "$report")
    util=$(sed -n 's/^row utilization \([0-9.]*\)%.*/\1/p' "$report")
    wns=$(sed -n 's/^worst slack max //p' "$report")
    tns=$(sed -n 's/^tns max //p' "$report")
    hold=$(sed -n 's/^worst slack min //p' "$report")
  fi
  printf '%-12s %9s %8s %7s %6s %9s %11s %9s\n' "$stage" "${wall:--}" "${peak:--}" "${cells:--}" "${util:--}" \
    "${wns:--}" "${tns:--}" "${hold:--}"
done
