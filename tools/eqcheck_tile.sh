#!/bin/sh
# Proves the tile's netlist after the first placement (scan stitched) equal to its RTL, scan held off.
# Usage: tools/eqcheck_tile.sh RESULTS_DIR, with RTL and LIB_FILES in the environment (make sets them).
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the inputs
# one folder below.
set -e
results=$(realpath "$1")
work=$results/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
libs=$(for lib in $LIB_FILES; do printf -- '--lib %s ' "$lib"; done)

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top rtu_tile $libs --remove-port scan_out --threads 8 \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL > "$work/ref.log" 2>&1

# Netlist copy without the scan outputs
sed -e 's/^    scan_out);/    );/' -e '/^ output \[7:0\] scan_out;/d' -e '/^ assign scan_out\[/d' \
  "$results/7_scan_stitch.v" | perl -0pe 's/,\s*\n\s*\);/);/' > "$work/in/placed.v"
cp -r "$results/stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: 'rtu_tile'
verilog_design2_top: 'rtu_tile'
liberty_files: [$(echo $LIB_FILES | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
