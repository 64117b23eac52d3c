#!/usr/bin/env bash
# scripts/power_report.py on spoilt copies of the 888 ps runs: each must fail
set -u
power=$1
signoff_runs=$2
shift 2
lefs=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$power/tests
rm -rf "$work"
mkdir -p "$work"
cd "$root"

runs=("$signoff_runs/egt_tile_1125" "$signoff_runs/egt_top_1125" "$power/whole/egt_tile_1125" "$power/whole/egt_top_1125")
labels=(tile top tile_whole top_whole)

# a copy of the four runs, with the big files linked
copy() {
  local case=$1
  for index in 0 1 2 3; do
    local source=${runs[$index]}
    local target=$work/$case/${labels[$index]}
    mkdir -p "$target/power" "$target/layout"
    [ -f "$source/report.json" ] && cp "$source/report.json" "$target/"
    [ -f "$source/power/instances.tsv" ] && cp "$source/power/instances.tsv" "$target/power/"
    [ -f "$source/layout/final.v" ] && ln -s "$(cd "$source/layout" && pwd)/final.v" "$target/layout/final.v"
  done
}

report() {
  local case=$1
  python3 scripts/power_report.py --out "$work/$case/out" --lef "${lefs[@]}" \
    --grade "test:$work/$case/tile:$work/$case/top:$work/$case/tile_whole:$work/$case/top_whole"
}

status=0
expect_fail() {
  local case=$1
  local says=$2
  local output
  output=$(report "$case" 2>&1)
  if [ $? -eq 0 ]; then
    echo "FAIL $case: the breakdown passed"
    status=1
  elif ! grep -q "$says" <<< "$output"; then
    echo "FAIL $case: failed for another reason: $output"
    status=1
  else
    echo "PASS $case: $output"
  fi
}

copy intact
if report intact > "$work/intact.log" 2>&1; then
  echo "PASS intact copy: $(tail -n 1 "$work/intact.log")"
else
  echo "FAIL intact copy: $(tail -n 1 "$work/intact.log")"
  status=1
fi

copy total_off
python3 - "$work/total_off/top/report.json" <<'PY'
import json, sys
path = sys.argv[1]
report = json.load(open(path))
report["checks"]["power"]["figures"]["power_mw"]["value"] *= 1.002
json.dump(report, open(path, "w"))
PY
expect_fail total_off "units sum to"

copy unread_line
sed -i '5s/\t/ /g' "$work/unread_line/tile/power/instances.tsv"
expect_fail unread_line "unread line"

copy no_instances
rm "$work/no_instances/top_whole/power/instances.tsv"
expect_fail no_instances "No such file"

copy old_count
python3 - "$work/old_count/top/report.json" <<'PY'
import json, sys
path = sys.argv[1]
report = json.load(open(path))
report["checks"]["power"]["figures"]["power_mw"]["value"] += 8 * 3.0 + 4 * 2.0
json.dump(report, open(path, "w"))
PY
expect_fail old_count "units sum to"

[ $status -eq 0 ] && echo "power report tests PASS" || echo "power report tests FAIL"
exit $status
