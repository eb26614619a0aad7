#!/bin/sh
# Proves the last netlist of the flow equal to the RTL in operation (test_mode and scan_en low).
# The chains leave on gnt_data[7:0] through the scan-out muxes, which the RTL ties low, so test
# mode is left out of the proof. eqcheck refuses paths through symbolic links and inputs in its
# own folder, so it runs in the real build folder with its inputs in in/.
set -e
stage=${EQUIV_STAGE:-4_place}
work=$(realpath -m "${EQUIV_WORK:-$CORE_BUILD/eqcheck}")
in=$work/in
rm -rf "$work"
mkdir -p "$in"

libs=""
lib_flags=""
for lib in $STD_LIB_SLOW $MACRO_LIBS_SLOW; do
  cp "$lib" "$in/"
  libs="$libs, 'in/$(basename "$lib")'"
  lib_flags="$lib_flags --lib $lib"
done
libs=${libs#, }

$REF_WRITER --top "$DESIGN_TOP" $lib_flags --hierarchical \
  --findings "$in/ref.findings" -o "$in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

EQCHECK_STAGE_DB="$CORE_BUILD/$stage.odb" EQCHECK_NETLIST="$in/net.v" \
  $PNR_RUN tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }
cp -r "$CORE_BUILD/synth_stages" "$in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_link', 'spi_sck']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $EQCHECK_THREADS
budget_wall_s: $EQCHECK_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
echo "eqcheck: $stage netlist against the RTL, exit $status"
exit $status
