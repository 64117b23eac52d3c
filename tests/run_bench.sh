#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period_ns=${PERIOD_NS:-0.941}
jobs=${JOBS:-4}
cpus=${CPUS:-0-3}

# sign-off takes twelve runs at most, so a run may name several tests, which run one
# after the other
runs=(
  "+test=workload"
  "+test=directed"
  "+test=axi,lane_register +seed=1"
  "+test=stalls +seed=1"
  "+test=stalls,lane_rate +seed=2"
  "+test=resets +seed=1"
  "+test=resets,lane_resets +seed=2"
  "+test=reset_transfer +seed=1"
  "+test=bist"
  "+test=change,lane_flush,flush_status +seed=1"
  "+test=random,lane_disable +seed=3"
  "+test=random +seed=4"
)
# one run from the command line, as in: tests/run_bench.sh "+test=stalls +seed=3"
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build"
sources=("$root/rtl/egt_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/egt_pkg.sv" ] || sources+=("$file")
done
sources+=("$root"/tb/models/*.sv "$root/tb/egt_tb.sv")

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module egt_tb --x-assign unique --x-initial unique \
    --threads 1 --build-jobs "$jobs" --output-split-cfuncs 1000 -CFLAGS -O1 \
    --Mdir "$build/obj" -o egt_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
cd "$root"
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 taskset -c "$cpus" "$build/obj/egt_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator reports after $finish: the verdict is the last line before that report
  last=$(sed '/^- .*: Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | grep -v '^FIGURE ' | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-32s %6.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL %-32s %6.1f s  (%s)\n" "$name" "$seconds" "$log"
    grep -m 5 "ERROR" "$log"
  fi
  grep "^FIGURE" "$log"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
