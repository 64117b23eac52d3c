#!/usr/bin/env bash
# unit test of the tile against its reference, at the default and both extreme window depths
set -u

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${UNIT_BUILD:-$root/build/tile_unit}"
mkdir -p "$build"

sources=(
  "$root/rtl/egt_pkg.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/egt_tile_register.sv"
  "$root/rtl/egt_tile_window.sv"
  "$root/rtl/egt_tile_compare.sv"
  "$root/rtl/egt_tile_seed.sv"
  "$root/rtl/egt_tile_merge.sv"
  "$root/rtl/egt_tile_weight.sv"
  "$root/rtl/egt_tile_divide.sv"
  "$root/rtl/egt_tile_choice.sv"
  "$root/rtl/egt_tile.sv"
  "$here/egt_tile_tb.sv"
)

failed=0
for depth in 48 24 32; do
  name="depth_$depth"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --threads 1 -j 4 --top-module egt_tile_tb -GWINDOW_DEPTH="$depth" \
      -Mdir "$build/$name" "${sources[@]}" >"$build/$name.build.log" 2>&1; then
    echo "FAIL $name (build, see $build/$name.build.log)"
    failed=1
    continue
  fi
  for seed in 1 2; do
    log="$build/$name.seed_$seed.log"
    if timeout 300 "$build/$name/Vegt_tile_tb" +verilator+seed+"$seed" >"$log" 2>&1 \
        && grep -q "^TEST PASS" "$log"; then
      echo "PASS $name seed $seed ($(grep -h '^FIGURE' "$log" | awk '{printf "%s %s ", $2, $3}'))"
    else
      echo "FAIL $name seed $seed (see $log)"
      failed=1
    fi
  done
done
exit "$failed"
