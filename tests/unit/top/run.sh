#!/bin/sh
# top-level smoke test on RTL with the behavioural SRAM and clock-gate models
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/top_unit}
mkdir -p "$build"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module egt_top_unit_tb -Mdir "$build/obj" \
  "$root/rtl/egt_pkg.sv" \
  $(ls "$root"/rtl/*.sv | grep -v '/egt_pkg.sv$') \
  "$root"/tb/models/*.sv \
  "$root/tests/unit/top/egt_top_unit_tb.sv" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  exit 1
}

"$build/obj/Vegt_top_unit_tb" | tee "$build/run.log"
# the simulator reports after $finish, so the verdict is the last line before its report
grep -v '^- ' "$build/run.log" | tail -1 | grep -q '^BENCH PASS$'
