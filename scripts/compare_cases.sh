#!/bin/bash
# Runs compare_builds.py on two small build folders for each case: good cases must pass, bad cases must fail with their expected line
# usage: scripts/compare_cases.sh [CASE...]   (from the project's root)
set -u
cases_dir=tests/cases/compare
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# GDS stream with one empty structure: write_gds FILE NAME YEAR MONTH DAY HOUR MINUTE SECOND
write_gds() {
  local file=$1 name=$2 date="" value
  shift 2
  for value in "$@" "$@"; do
    date+=$(printf '\\x%02x\\x%02x' $((value >> 8)) $((value & 255)))
  done
  {
    printf '\x00\x06\x00\x02\x02\x58'
    printf '\x00\x1c\x01\x02'; printf "$date"
    printf '\x00\x0c\x02\x06LIBRARY\x00'
    printf '\x00\x14\x03\x05\x3e\x41\x89\x37\x4b\xc6\xa7\xf0\x39\x44\xb8\x2f\xa0\x9b\x5a\x54'
    printf '\x00\x1c\x05\x02'; printf "$date"
    printf '\x00\x08\x06\x06%s' "$name"
    printf '\x00\x04\x07\x00'
    printf '\x00\x04\x04\x00'
  } > "$file"
}
export -f write_gds

# Every stage of both levels, each file naming what it stands for
make_build() {
  local folder=$1 level stage
  for level in port_tile amphibole_trig; do
    mkdir -p "$folder/$level"
    echo "module $level; endmodule" > "$folder/$level/1_synth.v"
    echo "$level synthesis inputs" > "$folder/$level/1_synth.hash"
    echo "$level synthesis cells" > "$folder/$level/1_synth.stat.rpt"
    for stage in 2_floorplan 3_pdn 4_gpl 5_place 6_scan 7_cts 8_route 9_final; do
      echo "$level $stage database" > "$folder/$level/$stage.odb"
      echo "$level $stage inputs" > "$folder/$level/$stage.hash"
      echo "$level $stage timing" > "$folder/$level/$stage.rpt"
    done
    echo "$level global route database" > "$folder/$level/8_grt.odb"
    echo "$level global route timing" > "$folder/$level/8_grt.rpt"
  done
  for stage in 9_final; do
    echo "port_tile $stage layout" > "$folder/port_tile/$stage.def"
    echo "module port_tile; endmodule" > "$folder/port_tile/$stage.v"
    printf '*SPEF "IEEE 1481-1998"\n*DESIGN "port_tile"\n*DATE "09:24:31 Saturday December 26, 2026"\n*D_NET net1 0.5\n' \
      > "$folder/port_tile/$stage.spef"
  done
  write_gds "$folder/port_tile/9_final.gds" TILE 2026 12 26 9 24 31
  for stage in views_cts views; do
    mkdir -p "$folder/port_tile/$stage"
    echo "port_tile $stage inputs" > "$folder/port_tile/$stage/views.hash"
    echo "MACRO port_tile" > "$folder/port_tile/$stage/port_tile.lef"
    for corner in ss ff; do
      echo "library (port_tile_$corner) { }" > "$folder/port_tile/$stage/port_tile_$corner.lib"
      echo 286.1 > "$folder/port_tile/$stage/port_tile_$corner.insertion"
    done
  done
  echo "amphibole_trig 10_eco database" > "$folder/amphibole_trig/10_eco.odb"
  echo "amphibole_trig 10_eco inputs" > "$folder/amphibole_trig/10_eco.hash"
  echo "amphibole_trig 10_eco layout" > "$folder/amphibole_trig/10_eco.def"
  echo "amphibole_trig 10_eco timing before" > "$folder/amphibole_trig/10_eco_before.rpt"
  printf '*SPEF "IEEE 1481-1998"\n*DESIGN "amphibole_trig"\n*DATE "22:03:19 Saturday December 26, 2026"\n*D_NET net1 0.5\n' \
    > "$folder/amphibole_trig/10_eco.spef"
  write_gds "$folder/amphibole_trig/10_eco.gds" TRIG 2026 12 26 22 3 19
}

if [ $# -gt 0 ]; then
  case_files=("$@")
else
  case_files=("$cases_dir"/*.case)
fi

passed=0
failed=0
for case_file in "${case_files[@]}"; do
  name=$(basename "$case_file" .case)
  expect=$(sed -n 's/^expect: //p' "$case_file")
  build_a=$work/$name/a
  build_b=$work/$name/b
  make_build "$build_a"
  make_build "$build_b"

  # Edits run in the folder that they change
  edit_failed=0
  while IFS= read -r line; do
    case $line in
      edit-a:*) ( cd "$build_a" && bash -c "${line#edit-a: }" ) || edit_failed=1 ;;
      edit:*) ( cd "$build_b" && bash -c "${line#edit: }" ) || edit_failed=1 ;;
    esac
  done < "$case_file"
  if [ $edit_failed -ne 0 ] || [ -z "$expect" ]; then
    echo "FAILED $name: an edit failed or the case has no expect line"
    failed=$((failed + 1))
    continue
  fi
  if [ "$expect" != pass ] && diff -rq "$build_a" "$build_b" > /dev/null; then
    echo "FAILED $name: the edits changed nothing"
    failed=$((failed + 1))
    continue
  fi

  python3 scripts/compare_builds.py "$build_a" "$build_b" > "$work/$name.log" 2>&1
  status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ]; then
      echo "ok $name: $(tail -n 1 "$work/$name.log")"
      passed=$((passed + 1))
    else
      echo "FAILED $name: exit $status where the folders must compare equal"
      grep -v ' equal' "$work/$name.log" | head -5
      failed=$((failed + 1))
    fi
  elif [ $status -eq 1 ] && grep -Eq "$expect" "$work/$name.log"; then
    echo "ok $name: $(grep -Em1 "$expect" "$work/$name.log" | tr -s ' ' | cut -c1-160)"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, expected a line matching '$expect'"
    grep -v ' equal$' "$work/$name.log" | head -5
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
