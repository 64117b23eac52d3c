#!/bin/bash
# usage: tools/xcheck.sh LOG rtl [+PLUSARG...]
#        tools/xcheck.sh LOG TOP_NETLIST TILE_NETLIST [+PLUSARG...]
# runs tests/xcheck/xcheck_tb.sv in the four-state simulator on the RTL or on
# the netlists, with the kit's cell models for the netlists. An ECO's check takes
# the RTL from its design description (XCHECK_DESIGN) and the bench and SRAM
# models from its patched copy of the sources (XCHECK_SOURCE)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 2 ]; then
  echo "usage: $0 LOG rtl|TOP_NETLIST TILE_NETLIST [+PLUSARG...]" >&2
  exit 1
fi
log=$1
shift
build=$(dirname "$log")
mkdir -p "$build"
cpus=${CHECK_CPUS:-0-3}
limit=${XCHECK_LIMIT:-3600}
source=${XCHECK_SOURCE:-$root}
design=${XCHECK_DESIGN:-design.json}
models=$source/tb/models
sram_models=${XCHECK_SRAM_MODELS:-$models}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

sources=()
if [ "$1" = rtl ]; then
  shift
  if ! files=$(cd "$root" && python3 scripts/design_files.py "$design") || [ -z "$files" ]; then
    echo "xcheck FAIL: no RTL files from $design"
    exit 1
  fi
  for file in $files; do
    [ "${file:0:1}" = / ] || file=$root/$file
    sources+=("$file")
  done
  sources+=("$models"/{ICGx1,INVx1,AO22x1}_ASAP7_75t_R.sv "$sram_models"/fakeram_256x64.sv "$sram_models"/fakeram7_256x32.sv)
else
  if [ $# -lt 2 ]; then
    echo "usage: $0 LOG TOP_NETLIST TILE_NETLIST [+PLUSARG...]" >&2
    exit 1
  fi
  top=$1
  tile=$2
  shift 2
  for file in "$top" "$tile"; do
    [ -r "$file" ] || { echo "xcheck FAIL: missing netlist $file"; exit 1; }
  done
  kit_files=("$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
  for file in "${kit_files[@]}"; do
    [ -r "$file" ] || { echo "xcheck FAIL: missing cell model $file"; exit 1; }
  done
  # the kit models the regular threshold only; the low and super-low cells
  # share its function, so they get renamed copies beside the log, without the
  # primitives, which the regular file already defines
  for vt in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e '/^primitive/,/^endprimitive/d' "${kit_files[@]}" > "$build/cells_$vt.v"
  done
  sources+=("${kit_files[@]}" "$build/cells_L.v" "$build/cells_SL.v" "$sram_models"/fakeram_256x64.sv
    "$sram_models"/fakeram7_256x32.sv "$top" "$tile" -nospecify)
fi
sources+=("$source/tests/xcheck/xcheck_tb.sv")
for file in "${sources[@]}"; do
  if [ "${file:0:1}" != - ] && [ ! -r "$file" ]; then
    echo "xcheck FAIL: missing $file"
    exit 1
  fi
done

timeout "$limit" taskset -c "$cpus" poppy sim --top xcheck_tb --seed 1 --timescale 1ns/1ps "${sources[@]}" "$@" > "$log" 2>&1
status=$?
grep -E '^(ERROR|FIGURE|bist:|xcheck:|XCHECK)' "$log" | head -40
[ $status -eq 124 ] && echo "xcheck FAIL: timed out after $limit s"
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  grep -q '^XCHECK' "$log" || tail -n 20 "$log"
  echo "xcheck FAIL: exit $status, see $log"
  exit 1
fi
echo "xcheck PASS: $log"
