#!/bin/bash
# usage: tools/clock_insertion.sh TOP_NETLIST TOP_SPEF_SS TOP_SPEF_FF TILE_NETLIST TILE_SPEF_SS TILE_SPEF_FF [--limit PS]
# the limit holds the latest core_clk arrival at any register at SS
set -uo pipefail

usage="usage: $0 TOP_NETLIST TOP_SPEF_SS TOP_SPEF_FF TILE_NETLIST TILE_SPEF_SS TILE_SPEF_FF [--limit PS]"
if [ $# -ne 6 ] && [ $# -ne 8 ]; then
  echo "$usage" >&2
  exit 1
fi
limit=
if [ $# -eq 8 ]; then
  if [ "$7" != --limit ] || ! [[ $8 =~ ^[0-9]+([.][0-9]+)?$ ]]; then
    echo "$usage" >&2
    exit 1
  fi
  limit=$8
fi
: "${KIT_SLOW_LIBS:?}" "${KIT_FAST_LIBS:?}" "${KIT_MACRO_LIBS:?}"
for path in "${@:1:6}"; do
  if [ ! -r "$path" ]; then
    echo "clock insertion FAIL: missing input $path"
    exit 1
  fi
done
cpus=${CHECK_CPUS:-0-3}
threads=${CHECK_THREADS:-4}
mode=${CLOCK_MODE:-func}
export FLAT_TOP_NETLIST=$1 FLAT_TILE_NETLIST=$4 FLAT_MODE=$mode FLAT_SDC=constraints/egt_top_$mode.sdc
export FLAT_TILE_INSTANCES='g_tile\[0\].u_tile g_tile\[1\].u_tile g_tile\[2\].u_tile g_tile\[3\].u_tile g_tile\[4\].u_tile g_tile\[5\].u_tile g_tile\[6\].u_tile g_tile\[7\].u_tile'
status=0
for corner in ss ff; do
  if [ $corner = ss ]; then
    export FLAT_TOP_SPEF=$2 FLAT_TILE_SPEF=$5 FLAT_LIBS="$KIT_SLOW_LIBS $KIT_MACRO_LIBS" CLOCK_LATEST_LIMIT_PS=$limit
  else
    export FLAT_TOP_SPEF=$3 FLAT_TILE_SPEF=$6 FLAT_LIBS="$KIT_FAST_LIBS $KIT_MACRO_LIBS" CLOCK_LATEST_LIMIT_PS=
  fi
  export FLAT_CORNER=$corner
  output=$(timeout "${FLAT_SESSION_LIMIT:-900}" taskset -c "$cpus" laypnr -exit -no_splash -threads "$threads" scripts/clock_insertion.tcl 2>&1)
  rc=$?
  grep -E '^clock( insertion)?' <<< "$output"
  if [ $rc -ne 0 ]; then
    [ $rc -eq 124 ] && echo "clock insertion FAIL: $corner timed out"
    grep -q '^clock insertion' <<< "$output" || tail -n 20 <<< "$output"
    status=1
  fi
done
[ $status -eq 0 ] && echo "clock insertion PASS" || echo "clock insertion FAIL"
exit $status
