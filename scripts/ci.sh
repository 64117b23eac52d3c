#!/bin/bash
# every step runs, and the last line counts them
set -uo pipefail

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 20 "build/ci/$name.log" | sed 's/^/  /'
  fi
}

# the early sign-off run gives at best PARTIAL, with exit 0
early() {
  signoff run "signoff/$1.toml" --early "$2" --out "build/ci/early_$1"
}

step model_tests python3 -m pytest -q -p no:cacheprovider model/test_model.py
step top_design_bench signoff run signoff/egt_top_1125.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top
step tile_design_bench signoff run signoff/egt_tile_1125.toml --only lock,design,bench --out build/ci/signoff_tile
step tile_place make egt_tile-place
step tile_equivalence make equivalence
step tile_floorplan_check python3 scripts/check_floorplan.py egt_tile
step tile_scan_check python3 scripts/check_scan.py egt_tile
step tile_spare_check python3 scripts/check_spares.py egt_tile --def build/egt_tile/placed.def
step tile_early early egt_tile_1125 build/egt_tile/placed.def
step top_place make egt_top-place
step top_floorplan_check python3 scripts/check_floorplan.py egt_top
step top_scan_check python3 scripts/check_scan.py egt_top
step top_spare_check python3 scripts/check_spares.py egt_top --def build/egt_top/placed.def
step top_early early egt_top_1125 build/egt_top/placed.def

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
