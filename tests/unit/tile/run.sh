#!/usr/bin/env bash
# unit test of the tile against its reference, at the RTL's window depth and both extreme depths,
# and a run with clusters three cycles apart in which the tile's spacing assertion must fire once
set -u

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${UNIT_BUILD:-$root/build/tile_unit}"
jobs="${JOBS:-4}"
mkdir -p "$build"

read -r -a rtl <<< "$(python3 "$root/scripts/design_files.py" "$root/designs/egt_tile.json")"
sources=("$root/tb/models/ICGx1_ASAP7_75t_R.sv")
for file in "${rtl[@]}"; do
  sources+=("$root/$file")
done
sources+=("$here/egt_tile_tb.sv")

default=$(sed -n 's/^ *parameter int WINDOW_DEPTH = \([0-9]*\).*/\1/p' "$root/rtl/egt_tile.sv" | head -n 1)
if [ -z "$default" ]; then
  echo "FAIL no default WINDOW_DEPTH in rtl/egt_tile.sv"
  exit 1
fi
depths=$(printf '%s\n' "$default" 24 48 | awk '!seen[$0]++')

failed=0
for depth in $depths; do
  name="depth_$depth"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --threads 1 -j "$jobs" --top-module egt_tile_tb -GWINDOW_DEPTH="$depth" \
      -Mdir "$build/$name" "${sources[@]}" >"$build/$name.build.log" 2>&1; then
    echo "FAIL $name (build, see $build/$name.build.log)"
    failed=1
    continue
  fi
  for seed in 1 2; do
    log="$build/$name.seed_$seed.log"
    if timeout 300 "$build/$name/Vegt_tile_tb" +verilator+seed+"$seed" >"$log" 2>&1 \
        && grep -q "^TEST PASS" "$log" && ! grep -q "Assertion failed" "$log"; then
      echo "PASS $name seed $seed ($(grep -h '^FIGURE' "$log" | awk '{printf "%s %s ", $2, $3}'))"
    else
      echo "FAIL $name seed $seed (see $log)"
      failed=1
    fi
  done
done

# the run itself fails by design: it passes here when the tile's assertion fires exactly once
name="depth_$default"
log="$build/odd_spacing.log"
timeout 300 "$build/$name/Vegt_tile_tb" +test=odd_spacing +verilator+error+limit+100 >"$log" 2>&1
fired=$(grep -c "Assertion failed.*egt_tile_tb\.dut" "$log")
if grep -q "^ODD SPACING SENT" "$log" && [ "$fired" -eq 1 ]; then
  echo "PASS odd_spacing (the spacing assertion fired once, as it must)"
else
  echo "FAIL odd_spacing (the spacing assertion fired $fired times, expected once; see $log)"
  failed=1
fi
exit "$failed"
