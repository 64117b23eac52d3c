#!/usr/bin/env bash
# usage: tests/spares/run.sh [LEVEL]
# the spare and scan checks pass on the level's final layout and fail on each spoilt copy of it
set -uo pipefail

level=${1:-egt_tile}
build=${BUILD:-build}
work=$build/spares_test/$level
group=${SPARE_GROUP:-spare_c02r1}
failures=0

expect() {
  local want=$1
  shift
  if "$@" > "$work/last.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "ok: $want: $*"
  else
    echo "WRONG: $got where $want was due: $*"
    tail -n 5 "$work/last.log" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

mkdir -p "$work"
python3 tests/spares/bad_layouts.py "$build/$level/final.def" --out "$work" --group "$group" || exit 1
tile=()
if [ "$level" = egt_top ]; then
  tile=(--tile-def "$build/egt_tile/final.def")
fi

expect pass python3 scripts/check_spares.py "$level" --def "$build/$level/final.def"
expect pass python3 scripts/check_scan.py "$level" --def "$build/$level/final.def" "${tile[@]}"
for copy in moved resized connected; do
  expect fail python3 scripts/check_spares.py "$level" --def "$work/$copy.def"
done
expect fail python3 scripts/check_scan.py "$level" --def "$work/chained.def" "${tile[@]}"

if [ "$failures" -ne 0 ]; then
  echo "spare tests FAIL: $failures"
  exit 1
fi
echo "spare tests PASS"
