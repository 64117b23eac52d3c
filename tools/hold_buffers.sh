#!/bin/bash
# usage: tools/hold_buffers.sh LAYOUTS DESIGN SPEF_SS SPEF_FF [--limit COUNT] [--eco ECO_LAYOUTS]
# LAYOUTS holds the level's cts, route, eco and final databases; the top's also needs
# the tile's Liberty views in HOLD_TILE_VIEWS. ECO_LAYOUTS (build/NAME_ecoN) holds the
# eco and final databases of an ECO made on LAYOUTS' final one: its final database is
# checked, and the cells that its eco stage added count as stage ecoN
set -uo pipefail

usage() {
  echo "usage: $0 LAYOUTS DESIGN SPEF_SS SPEF_FF [--limit COUNT] [--eco ECO_LAYOUTS]" >&2
  exit 1
}

[ $# -ge 4 ] || usage
: "${KIT_SLOW_LIBS:?}" "${KIT_FAST_LIBS:?}" "${KIT_MACRO_LIBS:?}"
export HOLD_LAYOUTS=$1 HOLD_DESIGN=$2 HOLD_SPEF_SS=$3 HOLD_SPEF_FF=$4 HOLD_LIMIT= HOLD_STAGES=
shift 4
eco=
while [ $# -gt 0 ]; do
  case $1 in
    --limit)
      [[ ${2:-} =~ ^[0-9]+$ ]] || usage
      HOLD_LIMIT=$2
      ;;
    --eco)
      [ -n "${2:-}" ] || usage
      eco=${2%/}
      ;;
    *)
      usage
      ;;
  esac
  shift 2
done

if [ -n "$eco" ]; then
  stage=${eco##*_}
  if ! [[ $stage =~ ^eco[0-9]+$ ]]; then
    echo "hold buffers FAIL: $eco is not an ECO's layout folder (NAME_ecoN)"
    exit 1
  fi
  HOLD_STAGES="cts=$HOLD_LAYOUTS/cts.odb route=$HOLD_LAYOUTS/route.odb eco=$HOLD_LAYOUTS/eco.odb $stage=$eco/eco.odb final=$eco/final.odb"
fi
export HOLD_REPORT=${HOLD_REPORT:-${eco:-$HOLD_LAYOUTS}/hold_buffers.rpt}
export HOLD_LIBS_SS="$KIT_SLOW_LIBS $KIT_MACRO_LIBS" HOLD_LIBS_FF="$KIT_FAST_LIBS $KIT_MACRO_LIBS"
export HOLD_SDC=${HOLD_SDC:-constraints/$HOLD_DESIGN.sdc} HOLD_TILE_MASTER=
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
