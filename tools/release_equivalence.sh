#!/bin/sh
# eqcheck takes no word-level candidate, so release 1.2's RTL is synthesized by the flow's script
# and its netlist is proved against release 1.2's RTL, as make equivalence does, and against
# release 1.1's RTL. eqcheck refuses paths through symbolic links and inputs in its own folder.
set -e
work=$(realpath -m "$RELEASE_WORK")
in=$work/in
old_rtl=$(realpath "$RELEASE_OLD_RTL")
new_rtl=$(realpath "$RELEASE_NEW_RTL")
views=$(realpath tools/sram_pin_views.sv)
rm -rf "$work/synth" "$in" "$work"/*.yaml "$work"/*.log "$work"/*.json "$work"/summary.txt
mkdir -p "$in"

# release 1.2 reads another ID, its one intended change of function, so release 1.1's copy
# takes release 1.2's value
rm -rf "$work/old_rtl"
cp -r "$old_rtl" "$work/old_rtl"
id_pattern='^ *localparam logic \[31:0\] ID_VALUE = 32'"'"'h[0-9A-Fa-f]*;$'
test "$(grep -c "$id_pattern" "$new_rtl/regs.sv")" -eq 1 \
  && test "$(grep -c "$id_pattern" "$work/old_rtl/regs.sv")" -eq 1 \
  || { echo "release_equivalence: ID_VALUE is not declared once in each regs.sv"; exit 1; }
id_line=$(grep "$id_pattern" "$new_rtl/regs.sv")
sed -i "s/$id_pattern/$id_line/" "$work/old_rtl/regs.sv"
grep -qxF "$id_line" "$work/old_rtl/regs.sv" || { echo "release_equivalence: ID_VALUE not replaced"; exit 1; }
old_rtl=$work/old_rtl

# sources
rtl_list() {
  test -f "$1/agadez_pkg.sv" || { echo "release_equivalence: no agadez_pkg.sv in $1"; exit 1; }
  echo "$1/agadez_pkg.sv"
  ls "$1"/*.sv | grep -v -e '/agadez_pkg\.sv$' -e '/agadez_chip\.sv$' | sort
  echo "$views"
}
old_files=$(rtl_list "$old_rtl")
new_files=$(rtl_list "$new_rtl")
cp "$STD_LIB_SLOW" "$in/"
lib=in/$(basename "$STD_LIB_SLOW")

# references of both releases
$REF_WRITER --top "$DESIGN_TOP" --lib "$STD_LIB_SLOW" --hierarchical \
  --findings "$in/old_raw.findings" -o "$in/old_raw.v" $old_files > "$work/old_ref.log" 2>&1 \
  || { tail -20 "$work/old_ref.log"; exit 1; }
$REF_WRITER --top "$DESIGN_TOP" --lib "$STD_LIB_SLOW" --hierarchical \
  --findings "$in/new.findings" -o "$in/new.v" $new_files > "$work/new_ref.log" 2>&1 \
  || { tail -20 "$work/new_ref.log"; exit 1; }

# release 1.2's netlist, by the flow's synthesis script with the pin views for the macros
CORE_BUILD=$work/synth RTL_FILES="$new_files" MACRO_LIBS_SLOW= MACRO_LEFS= \
  $SYNTH_RUN > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }
cp "$work/synth/synth.v" "$in/net.v"
cp -r "$work/synth/synth_stages" "$in/stages"

# release 1.1's per-port arrays under release 1.2's packed names
python3 tools/release_names.py --reference "$in/old_raw.v" --ladder "$in/stages/ladder.txt" \
  --out "$in/old.v" --record "$work/names.txt" > "$work/names.log"
cat "$work/names.log"
cp "$in/old_raw.v.boxes" "$in/old.v.boxes"

job() {
  cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/net.v', 'in/$2.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: ['$lib']
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: ['clk_core', 'clk_link', 'spi_sck']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $EQCHECK_THREADS
budget_wall_s: $EQCHECK_WALL_S
report_json: '$1.json'
log_file: '$1.log'
JOB
}

# the netlist against release 1.2's RTL
job new_rtl new

# the netlist against release 1.1's RTL
# The proof starts with rst_n low, since the read and hold registers that release 1.2 adds agree
# with release 1.1 only in states reached from reset; eqcheck counts no clock tick during it.
# race: hold takes it that no register loads at the edge where its reset ends: every reset of
# the core leaves a synchronizer on its own clock, and the sign-off times recovery and removal.
job old_rtl old
cat >> "$work/old_rtl.yaml" <<JOB
reset: {rst_n: 0}
reset_cycles: 4
race: hold
JOB

cd "$work"
status=0
for proof in new_rtl old_rtl; do
  proof_status=0
  $EQCHECK --config $proof.yaml > $proof.run 2>&1 || proof_status=$?
  grep -h 'Verdict' $proof.run || tail -5 $proof.run
  echo "eqcheck: $proof, exit $proof_status"
  test $proof_status -eq 0 || status=$proof_status
done

summary=0
python3 "$OLDPWD/tools/release_summary.py" new_rtl.json old_rtl.json names.log > summary.txt || summary=1
cat summary.txt
test $status -ne 0 || status=$summary
exit $status
