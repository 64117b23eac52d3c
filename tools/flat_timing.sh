#!/bin/bash
# usage: tools/flat_timing.sh REPORTS TOP_NETLIST TOP_SPEF_SS TOP_SPEF_FF TILE_NETLIST TILE_SPEF_SS TILE_SPEF_FF
# a top SPEF given as "none" times the top's nets without parasitics, as a trial before its routing
set -uo pipefail

if [ $# -ne 7 ]; then
  echo "usage: $0 REPORTS TOP_NETLIST TOP_SPEF_SS TOP_SPEF_FF TILE_NETLIST TILE_SPEF_SS TILE_SPEF_FF" >&2
  exit 1
fi
reports=$1
: "${KIT_SLOW_LIBS:?}" "${KIT_FAST_LIBS:?}" "${KIT_MACRO_LIBS:?}"
cpus=${CHECK_CPUS:-0-3}
threads=${CHECK_THREADS:-4}
session_limit=${FLAT_SESSION_LIMIT:-900}
modes=${FLAT_MODES:-func shift capture bist tap}

for path in "${@:2}"; do
  if [ "$path" != none ] && [ ! -r "$path" ]; then
    echo "flat timing FAIL: missing input $path"
    exit 1
  fi
done
mkdir -p "$reports"
# skew at most 75 ps (the specification allows 100) and the latest core_clk arrival at SS at
# most 420 ps from the pin; the setup floor at SS is the grade's: 15 ps at 941 ps (release
# 1.1) and 5 ps at 888 ps (release 2.0), with the periods in EGT_CORE_PERIOD and EGT_AXI_PERIOD
: "${FLAT_SETUP_FLOOR_PS:?the setup floor of the grade, in ps}" "${EGT_CORE_PERIOD:?}" "${EGT_AXI_PERIOD:?}"
export FLAT_SKEW_LIMIT_PS=75 FLAT_SETUP_FLOOR_PS FLAT_LATEST_LIMIT_PS=420
export FLAT_REPORTS=$reports FLAT_TOP_NETLIST=$2 FLAT_TILE_NETLIST=$5
export FLAT_TILE_INSTANCES='g_tile\[0\].u_tile g_tile\[1\].u_tile g_tile\[2\].u_tile g_tile\[3\].u_tile g_tile\[4\].u_tile g_tile\[5\].u_tile g_tile\[6\].u_tile g_tile\[7\].u_tile'
status=0
for corner in ss ff; do
  if [ $corner = ss ]; then
    export FLAT_TOP_SPEF=$3 FLAT_TILE_SPEF=$6 FLAT_LIBS="$KIT_SLOW_LIBS $KIT_MACRO_LIBS"
  else
    export FLAT_TOP_SPEF=$4 FLAT_TILE_SPEF=$7 FLAT_LIBS="$KIT_FAST_LIBS $KIT_MACRO_LIBS"
  fi
  for mode in $modes; do
    export FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SDC=constraints/egt_top_$mode.sdc
    log=$reports/${mode}_$corner.log
    timeout "$session_limit" taskset -c "$cpus" laypnr -exit -no_splash -threads "$threads" scripts/flat_timing.tcl > "$log" 2>&1
    rc=$?
    grep -E '^flat( timing)?' "$log"
    if [ $rc -ne 0 ]; then
      [ $rc -eq 124 ] && echo "flat timing FAIL: $mode $corner timed out after $session_limit s"
      grep -q '^flat timing' "$log" || tail -n 20 "$log"
      echo "flat timing: $mode $corner exit $rc, see $log"
      status=1
    fi
  done
done
if [ "$3" = none ] || [ "$4" = none ]; then
  echo "flat timing: trial only, the top's nets had no parasitics"
  status=1
fi
[ $status -eq 0 ] && echo "flat timing PASS" || echo "flat timing FAIL"
exit $status
