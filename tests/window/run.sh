#!/usr/bin/env bash
# The workload at each grade's period on the RTL, with the full-rate monitor bound in,
# then scripts/check_window.py on each configuration's power window.
#   tests/window/run.sh                      every configuration
#   tests/window/run.sh CONFIG FROM_NS TO_NS a window given by hand (the check's own test)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${WINDOW_BUILD:-$root/build/window}
mkdir -p "$build"
sources=("$root/rtl/egt_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/egt_pkg.sv" ] || sources+=("$file")
done
sources+=("$root"/tb/models/*.sv "$root/tb/egt_tb.sv" "$root/tests/window/monitor.sv")

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module egt_tb --x-assign unique --x-initial unique \
    --threads 1 --build-jobs 4 --output-split-cfuncs 1000 -CFLAGS -O1 \
    --Mdir "$build/obj" -o egt_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "window check FAIL: the bench with the monitor did not build"
  exit 1
fi

status=0
for period in 0.888 0.941; do
  log="$build/workload_$period.log"
  if ! timeout 300 "$build/obj/egt_tb" +test=workload "+period_ns=$period" > "$log" 2>&1; then
    echo "window check FAIL: the workload at $period ns did not end (see $log)"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

cd "$root"
if [ $# -eq 3 ]; then
  python3 scripts/check_window.py --trace-dir "$build" --config "$1" --from-ns "$2" --to-ns "$3"
  exit $?
fi
python3 scripts/check_window.py --trace-dir "$build" \
  --config signoff/egt_tile_1125.toml signoff/egt_top_1125.toml signoff/egt_tile.toml signoff/egt_top.toml || status=1

# the check's own test: a window that starts at 100 ns, and so holds the start-up and
# the table load through AXI, must fail
if python3 scripts/check_window.py --trace-dir "$build" --config signoff/egt_top_1125.toml \
    --from-ns 100 --to-ns 6988 > "$build/table_load.log" 2>&1; then
  echo "window check FAIL: a window with the table load passed"
  status=1
else
  echo "window check on a window with the table load fails as it must: $(grep '^FAIL' "$build/table_load.log")"
fi
[ $status -eq 0 ]
