#!/usr/bin/env bash
set -u

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/test_unit"
mkdir -p "$build"

rtl="$root/rtl"
seed="${SEED:-1}"
models="$root/tb/models"
passed=0
failed=0

compile() {
  local name="$1"
  local top="$2"
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module "$top" -Mdir "$build/$name" "$@" >"$build/$name.build.log" 2>&1
}

run() {
  local name="$1"
  local binary="$2"
  local top="$3"
  shift 3
  if timeout 120 "$build/$binary/V$top" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" \
      >"$build/$name.log" 2>&1 \
      && grep -q "^TEST PASS" "$build/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $build/$name.log)"
    tail -5 "$build/$name.log"
    failed=$((failed + 1))
  fi
}

build_or_fail() {
  local name="$1"
  if compile "$@"; then
    return 0
  fi
  echo "FAIL build $name (see $build/$name.build.log)"
  tail -20 "$build/$name.build.log"
  failed=$((failed + 1))
  return 1
}

if ! command -v verilator >/dev/null; then
  echo "FAIL verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# synchronizers, reset synchronizer and clock gate
if build_or_fail sync sync_tb "$models/ICGx1_ASAP7_75t_R.sv" "$models/INVx1_ASAP7_75t_R.sv" "$models/AO22x1_ASAP7_75t_R.sv" \
    "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/clock_gate.sv" "$here/sync_tb.sv"; then
  run sync sync sync_tb
fi

# collars and BIST on the correct SRAM models
common=("$rtl/egt_pkg.sv" "$rtl/sync_2ff.sv" "$rtl/egt_sram_lane.sv" "$rtl/egt_sram_table.sv" "$rtl/egt_bist.sv")
if build_or_fail bist bist_tb "${common[@]}" "$models/fakeram_256x64.sv" "$models/fakeram7_256x32.sv" \
    "$here/bist_tb.sv"; then
  run bist_clean bist bist_tb
fi

# collars and BIST with one stuck cell
if build_or_fail bist_fault bist_tb "${common[@]}" "$here/fault/fakeram_256x64.sv" \
    "$here/fault/fakeram7_256x32.sv" "$here/bist_tb.sv"; then
  run bist_stuck_lane5 bist_fault bist_tb +stuck_ram=bist_tb.g_lane[5].u_sram.u_ram
  run bist_stuck_table2 bist_fault bist_tb +stuck_ram=bist_tb.g_table[2].u_sram.u_ram +stuck_value=0
  run bist_stuck_lane0_bit63 bist_fault bist_tb +stuck_ram=bist_tb.g_lane[0].u_sram.u_ram \
    +stuck_bit=63 +stuck_address=255 +stuck_value=0
fi

# TAP with BIST behind it, tck asynchronous to the core clock
if build_or_fail tap tap_tb "${common[@]}" "$rtl/egt_tap.sv" "$here/fault/fakeram_256x64.sv" \
    "$here/fault/fakeram7_256x32.sv" "$here/tap_tb.sv"; then
  run tap_clean tap tap_tb
  run tap_stuck_table3 tap tap_tb +stuck_ram=tap_tb.g_table[3].u_sram.u_ram
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
