#!/usr/bin/env bash
# usage: tests/spares/run.sh [LEVEL]
# the spare and scan checks pass on the level's final layout and fail on each spoilt copy of it.
# a metal-only fix's layout (a level named LEVEL_ecoN) is checked with its table of used spares against
# the spare list of the level that it started from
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

base=${level%_eco*}
spares=()
bad=()
if [ "$base" != "$level" ]; then
  used=$build/$level/used_spares.txt
  spares=(--list "$build/$base/spares.txt")
  bad=(--used "$used")
fi

mkdir -p "$work"
python3 tests/spares/bad_layouts.py "$build/$level/final.def" --out "$work" --group "$group" "${bad[@]}" || exit 1
tile=()
if [ "$base" = egt_top ]; then
  tile=(--tile-def "$build/egt_tile/final.def")
fi

if [ "$base" = "$level" ]; then
  expect pass python3 scripts/check_spares.py "$base" --def "$build/$level/final.def"
else
  expect pass python3 scripts/check_spares.py "$base" --def "$build/$level/final.def" "${spares[@]}" --used "$used"
  expect fail python3 scripts/check_spares.py "$base" --def "$build/$level/final.def" "${spares[@]}"
  expect fail python3 scripts/check_spares.py "$base" --def "$build/$level/final.def" "${spares[@]}" --used "$work/unlisted.txt"
  expect fail python3 scripts/check_spares.py "$base" --def "$work/tied.def" "${spares[@]}" --used "$used"
  spares+=(--used "$used")
fi
expect pass python3 scripts/check_scan.py "$base" --def "$build/$level/final.def" "${tile[@]}"
for copy in moved resized connected; do
  expect fail python3 scripts/check_spares.py "$base" --def "$work/$copy.def" "${spares[@]}"
done
expect fail python3 scripts/check_scan.py "$base" --def "$work/chained.def" "${tile[@]}"
if [ "$base" != "$level" ]; then
  expect pass python3 scripts/check_scan.py "$base" --def "$build/$level/final.def" "${tile[@]}" \
    --start "$build/$base/final.def" --metal-only
  expect fail python3 scripts/check_scan.py "$base" --def "$work/chained.def" "${tile[@]}" \
    --start "$build/$base/final.def" --metal-only
fi

if [ "$failures" -ne 0 ]; then
  echo "spare tests FAIL: $failures"
  exit 1
fi
echo "spare tests PASS"
