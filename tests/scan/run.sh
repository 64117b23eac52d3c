#!/usr/bin/env bash
# usage: tests/scan/run.sh [placed|final] [PACKAGE]
# final shifts the hand-off package in build/handoff, or the one in PACKAGE;
# TOP_NETLIST, TILE_NETLIST and CHAINS name other inputs, such as a netlist with a broken chain
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
stage=${1:-placed}
work=${WORK:-$root/build/scan/sim_$stage}

# the final netlists and chains are those of the hand-off package, so the tester's file is the one shifted here
if [ "$stage" = final ]; then
  package=${2:-$root/build/handoff}
  if [ $# -ge 2 ]; then
    work=${WORK:-$root/build/scan/sim_final_$(basename "$package")}
  fi
  # the package's files carry its revision, which its manifest gives
  revision=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["revision"])' "$package/manifest.json")
  top_netlist=${TOP_NETLIST:-$package/egt_top/egt_top_rev$revision.v}
  tile_netlist=${TILE_NETLIST:-$package/egt_tile/egt_tile_rev$revision.v}
  chains=${CHAINS:-$package/egt_top/egt_top_rev${revision}_scan_chains.txt}
else
  top_netlist=${TOP_NETLIST:-$root/build/egt_top/$stage.v}
  tile_netlist=${TILE_NETLIST:-$root/build/egt_tile/$stage.v}
  chains=${CHAINS:-$root/build/egt_top/scan_chains.txt}
fi
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for input in "$top_netlist" "$tile_netlist" "$chains" "$kit"; do
  if [ ! -e "$input" ]; then
    echo "scan: missing $input"
    echo "scan shift failed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work/cells"

# length and output polarity of each chain
awk '$1 == "chain" { channel = $2; for (i = 3; i < NF; i++) if ($i == "length") flops = $(i + 1) }
     $1 == "port" && $2 ~ /^scan_out/ { print channel, flops, $6 }' "$chains" > "$work/chains.txt"

# the kit's combinational and physical-only models at each threshold voltage, renamed at run time
cells=()
for file in "$kit"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_*.v "$kit/empty.v"; do
  cells+=("$file")
  for vt in L SL; do
    copy="$work/cells/$(basename "$file" .v)_$vt.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
    cells+=("$copy")
  done
done

# sequential cells from the models beside this script, one copy for each size and voltage in use
used=$(grep -ohE '\b[A-Z]+x[0-9a-zA-Z]+_ASAP7_75t_(R|L|SL)\b' "$top_netlist" "$tile_netlist" | sort -u)
for model in "$root"/tests/scan/models/*.v; do
  base=$(basename "$model" .v)
  family=${base%%x1_ASAP7_75t_R}
  for cell in $(echo "$used" | grep -E "^${family}x[0-9]"); do
    sed "s/\b$base\b/$cell/" "$model" > "$work/cells/$cell.v"
    cells+=("$work/cells/$cell.v")
  done
done

if ! iverilog -g2012 -o "$work/scan.vvp" -s scan_tb \
    "${cells[@]}" "$root"/tb/models/fakeram*.sv "$tile_netlist" "$top_netlist" \
    "$root/tests/scan/scan_tb.sv" > "$work/build.log" 2>&1; then
  grep -v 'warning' "$work/build.log" | tail -n 20
  echo "scan shift failed"
  exit 1
fi

status=0
vvp -n "$work/scan.vvp" +chains="$work/chains.txt" > "$work/run.log" 2>&1 || status=$?
grep '^scan' "$work/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^scan shift passed' "$work/run.log"; then
  exit 1
fi
