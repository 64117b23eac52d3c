#!/usr/bin/env bash
# scripts/holding_registers.py on spoilt copies of one level's runs: each must fail
set -u
work=$1
run=$2
whole=$3
shift 3
lefs=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# a copy of the window and whole runs, with the netlist linked
copy() {
  local case=$1
  mkdir -p "$work/$case/run/power" "$work/$case/run/layout" "$work/$case/whole/power"
  cp "$run/power/instances.tsv" "$work/$case/run/power/"
  cp "$whole/power/instances.tsv" "$work/$case/whole/power/"
  ln -s "$(cd "$run/layout" && pwd)/final.v" "$work/$case/run/layout/final.v"
}

table() {
  local case=$1
  python3 scripts/holding_registers.py "$work/$case/run" --whole "$work/$case/whole" --lef "${lefs[@]}"
}

status=0
expect_fail() {
  local case=$1
  local says=$2
  local output
  output=$(table "$case" 2>&1)
  if [ $? -eq 0 ]; then
    echo "FAIL $case: the table passed"
    status=1
  elif ! grep -q "$says" <<< "$output"; then
    echo "FAIL $case: failed for another reason: $output"
    status=1
  else
    echo "PASS $case: $output"
  fi
}

copy intact
if table intact > "$work/intact.txt" 2>&1; then
  echo "PASS intact copy: $(tail -n 1 "$work/intact.txt")"
else
  echo "FAIL intact copy: $(tail -n 1 "$work/intact.txt")"
  status=1
fi

copy no_instances
rm "$work/no_instances/whole/power/instances.tsv"
expect_fail no_instances "No such file"

copy header
sed -i '1s/internal_w/internal_mw/' "$work/header/run/power/instances.tsv"
expect_fail header "unread header"

copy unread_line
sed -i '7s/\t/ /g' "$work/unread_line/run/power/instances.tsv"
expect_fail unread_line "unread line"

copy bad_value
sed -i '9s/\t[^\t]*$/\tnan?/' "$work/bad_value/run/power/instances.tsv"
expect_fail bad_value "could not convert"

copy not_placed
printf 'u_extra.q[0]$_DFF_P_\tSDFHx1_ASAP7_75t_R\t1e-06\t0.0\t1e-09\t1e-06\n' >> "$work/not_placed/run/power/instances.tsv"
expect_fail not_placed "not in the netlist"

# a holding register that the whole run does not list
copy whole_short
register=$(awk -F'\t' 'NR > 1 && $2 ~ /^SDF/ && $4 == 0 { print $1; exit }' "$run/power/instances.tsv")
awk -F'\t' -v name="$register" '$1 != name' "$whole/power/instances.tsv" > "$work/whole_short/whole/power/instances.tsv"
expect_fail whole_short "not in the whole run"

[ $status -eq 0 ] && echo "holding register tests PASS" || echo "holding register tests FAIL"
exit $status
