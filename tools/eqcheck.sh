#!/usr/bin/env bash
set -euo pipefail

folder=$1
netlist=$2
stages=$3

libs=$(echo 'source flow/settings.tcl; puts $slow_libs' | tclsh)
lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
done
parameter_flags=()
for setting in ${NTRX_PARAMETERS:-}; do
  parameter_flags+=(-G "$setting")
done

# The checker refuses links in its path and inputs in its own folder.
rm -rf "$folder"
mkdir -p "$folder/in"
work=$(realpath "$folder")

# The RTL ties the scan outputs low and the layout drives them from the chains, so both
# designs go without them.
gatesyn ref --top "$NTRX_TOP" "${lib_flags[@]}" "${parameter_flags[@]}" \
  --remove-port scan_out --findings "$work/in/ref_findings.txt" \
  -o "$work/in/ref.v" $NTRX_FILES
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$NTRX_TOP'
verilog_design2_top: '$NTRX_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
reset: {por_n: 0, rst_n: 0}
reset_cycles: 8
constants: {scan_en: 0}
hints: ['in/stages']
threads: $NTRX_THREADS
budget_wall_s: ${NTRX_EQCHECK_SECONDS:-900}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
