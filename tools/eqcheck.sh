#!/bin/bash
set -euo pipefail

level=$1
netlist=$2
shift 2
rtl=("$@")

# eqcheck refuses paths through links and inputs in its own folder
root=$(pwd -P)
work=$(realpath -m build)/$level/${EQCHECK_FOLDER:-eqcheck}
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $FLOW_LIBS; do
  libs+=(--lib "$lib")
done

case $level in
  egt_tile)
    clocks="[clk]"
    reset="{rst_n: 0}"
    control="on"
    ;;
  egt_top)
    clocks="[core_clk, axi_clk, tck]"
    reset="{core_rst_n: 0, axi_rst_n: 0, trst_n: 0}"
    # several clocks: glitches and crossings are left to the crossing check
    control="off"
    ;;
esac

# scan outputs are stitched by the flow, so they leave both sides
cd "$root"
gatesyn ref --top "$level" "${libs[@]}" --remove-port scan_out -I rtl \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1
python3 tools/remove_port.py scan_out < "$netlist" > "$work/in/net.v"

liberty=$(printf "'%s', " $FLOW_LIBS)
hints=""
if [ -d "build/$level/synth_stages" ]; then
  cp -r "build/$level/synth_stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
reset: $reset
reset_cycles: ${EQCHECK_RESET_CYCLES:-4}
control_rule: $control
ignored_cells: [TAPCELL_ASAP7_75t_R]
budget_wall_s: ${EQCHECK_WALL:-900}
threads: ${EQCHECK_THREADS:-4}
report_json: report.json
log_file: eqcheck.log
$hints
EOF

cd "$work"
status=0
taskset -c "${EQCHECK_CPUS:-7-10}" eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
  echo "eqcheck: $level netlist not proved equal to the RTL (exit $status), see $work/run.log"
  exit 1
fi
echo "eqcheck: $level netlist equal to the RTL"
