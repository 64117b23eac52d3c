#!/bin/bash
# usage: tools/hold_buffers.sh LAYOUTS DESIGN SPEF_SS SPEF_FF [--limit COUNT]
# LAYOUTS holds the level's cts, route, eco and final databases; the top's also needs
# the tile's Liberty views in HOLD_TILE_VIEWS
set -uo pipefail

if [ $# -ne 4 ] && [ $# -ne 6 ]; then
  echo "usage: $0 LAYOUTS DESIGN SPEF_SS SPEF_FF [--limit COUNT]" >&2
  exit 1
fi
: "${KIT_SLOW_LIBS:?}" "${KIT_FAST_LIBS:?}" "${KIT_MACRO_LIBS:?}"
export HOLD_LAYOUTS=$1 HOLD_DESIGN=$2 HOLD_SPEF_SS=$3 HOLD_SPEF_FF=$4 HOLD_LIMIT=
if [ $# -eq 6 ]; then
  if [ "$5" != --limit ] || ! [[ $6 =~ ^[0-9]+$ ]]; then
    echo "usage: $0 LAYOUTS DESIGN SPEF_SS SPEF_FF [--limit COUNT]" >&2
    exit 1
  fi
  HOLD_LIMIT=$6
fi
export HOLD_REPORT=${HOLD_REPORT:-$HOLD_LAYOUTS/hold_buffers.rpt}
export HOLD_LIBS_SS="$KIT_SLOW_LIBS $KIT_MACRO_LIBS" HOLD_LIBS_FF="$KIT_FAST_LIBS $KIT_MACRO_LIBS"
export HOLD_SDC=${HOLD_SDC:-constraints/$2.sdc} HOLD_TILE_MASTER=
if [ -n "${HOLD_TILE_VIEWS:-}" ]; then
  HOLD_TILE_MASTER=egt_tile
  HOLD_LIBS_SS="$HOLD_LIBS_SS $HOLD_TILE_VIEWS/egt_tile_ss.lib"
  HOLD_LIBS_FF="$HOLD_LIBS_FF $HOLD_TILE_VIEWS/egt_tile_ff.lib"
fi
cpus=${CHECK_CPUS:-0-3}
threads=${CHECK_THREADS:-4}

timeout "${HOLD_SESSION_LIMIT:-3600}" taskset -c "$cpus" laypnr -exit -no_splash -threads "$threads" scripts/hold_buffers.tcl
rc=$?
[ $rc -eq 124 ] && echo "hold buffers FAIL: timed out"
exit $rc
