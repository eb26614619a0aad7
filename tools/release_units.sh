#!/bin/sh
# Both sides read a unit through a wrapper with release 1.2's ports, which sets the core's
# parameters and masks the outputs that go to a macro as the pin views do.
set -e

unit_proof() {
  name=$1
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/in"
  fields=$(grep "^$name	" "$work/plan/units.tsv")
  top=$(echo "$fields" | cut -f2)
  clocks=$(echo "$fields" | cut -f3)
  resets=$(echo "$fields" | cut -f4)
  held=$(echo "$fields" | cut -f5)
  fail() {
    echo "$1" > "$dir/failure"
    echo "release_units: $name: $1"
    exit 0
  }

  old_files="$(rtl_list "$old_rtl") $work/plan/old_$name.sv"
  new_files="$(rtl_list "$new_rtl") $work/plan/new_$name.sv"
  cp "$STD_LIB_SLOW" "$dir/in/"

  $REF_WRITER --top "$top" --lib "$STD_LIB_SLOW" --hierarchical --threads "$RELEASE_UNIT_THREADS" \
    --findings "$dir/in/old_raw.findings" -o "$dir/in/old_raw.v" $old_files > "$dir/ref.log" 2>&1 \
    || fail "release 1.1's reference was not written (ref.log)"

  # every clock at the period of clk_core
  : > "$dir/unit.sdc"
  for clock in $clocks; do
    echo "create_clock -name $clock -period 10 [get_ports $clock]" >> "$dir/unit.sdc"
  done
  CORE_BUILD=$dir/synth RTL_FILES="$new_files" DESIGN_TOP=$top SDC_FILE=$dir/unit.sdc \
    MACRO_LIBS_SLOW= MACRO_LEFS= SYNTH_THREADS=$RELEASE_UNIT_THREADS \
    $SYNTH_RUN > "$dir/synth.log" 2>&1 || fail "release 1.2's unit was not synthesized (synth.log)"
  cp "$dir/synth/synth.v" "$dir/in/net.v"
  cp -r "$dir/synth/synth_stages" "$dir/in/stages"

  # the dequeue unit's per-port arrays, renamed as in the whole-core proof
  if grep -q '\\\$[a-z]*dff' "$dir/in/old_raw.v"; then
    python3 "$tools/release_names.py" --none-is-fine --reference "$dir/in/old_raw.v" \
      --ladder "$dir/in/stages/ladder.txt" --out "$dir/in/old.v" --record "$dir/names.txt" \
      > "$dir/names.log" 2>&1 || fail "the renaming stopped (names.log)"
  else
    cp "$dir/in/old_raw.v" "$dir/in/old.v"
  fi
  cp "$dir/in/old_raw.v.boxes" "$dir/in/old.v.boxes"

  list() {
    printf '%s' "$1" | sed "s/^/'/; s/ /', '/g; s/$/'/; s/^''$//"
  }
  map() {
    printf '%s' "$1" | awk '{ for (i = 1; i <= NF; i++) printf "%s%s: 0", (i > 1 ? ", " : ""), $i }'
  }
  cat > "$dir/proof.yaml" <<JOB
input_paths:
  - ['in/old.v', 'in/old.v.boxes']
  - ['in/net.v', 'in/old.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/$(basename "$STD_LIB_SLOW")']
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: [$(list "$clocks")]
control_rule: off
constants: {$(map "$held")}
hints: ['in/stages']
threads: $RELEASE_UNIT_THREADS
budget_wall_s: $RELEASE_UNIT_WALL_S
report_json: 'proof.json'
log_file: 'proof.log'
JOB
  # A unit without a clock is compared register by register from the first frame, which
  # eqcheck's mode replace refuses.
  if [ -n "$clocks" ]; then
    echo 'mode: replace' >> "$dir/proof.yaml"
  fi
  if [ -n "$clocks" ] && [ -n "$resets" ]; then
    cat >> "$dir/proof.yaml" <<JOB
reset: {$(map "$resets")}
reset_cycles: 4
race: hold
JOB
  fi

  status=0
  (cd "$dir" && $EQCHECK --config proof.yaml > proof.run 2>&1) || status=$?
  echo "$status" > "$dir/status"
  echo "release_units: $name: exit $status, $(grep -ho 'Verdict: [A-Z-]*' "$dir/proof.run" || echo 'no verdict')"
}

rtl_list() {
  test -f "$1/agadez_pkg.sv" || { echo "release_units: no agadez_pkg.sv in $1" >&2; exit 1; }
  echo "$1/agadez_pkg.sv"
  ls "$1"/*.sv | grep -v -e '/agadez_pkg\.sv$' -e '/agadez_chip\.sv$' | sort
  echo "$views"
}

if [ "$1" = one ]; then
  unit_proof "$2"
  exit 0
fi

work=$(realpath -m "$RELEASE_WORK")
tools=$(realpath tools)
views=$tools/sram_pin_views.sv
new_rtl=$(realpath "$RELEASE_NEW_RTL")
old_rtl=$work/old_rtl
rm -rf "$work/plan" "$old_rtl" "$work/units.txt"
mkdir -p "$work/plan/ports"

# The table is written whatever stops on the way, and then tells what is missing.
set +e
(
  set -e
  # release 1.2's ID in release 1.1's copy, as in the whole-core proof
  cp -r "$(realpath "$RELEASE_OLD_RTL")" "$old_rtl"
  id_pattern='^ *localparam logic \[31:0\] ID_VALUE = 32'"'"'h[0-9A-Fa-f]*;$'
  test "$(grep -c "$id_pattern" "$new_rtl/regs.sv")" -eq 1 \
    && test "$(grep -c "$id_pattern" "$old_rtl/regs.sv")" -eq 1 \
    || { echo "release_units: ID_VALUE is not declared once in each regs.sv"; exit 1; }
  id_line=$(grep "$id_pattern" "$new_rtl/regs.sv")
  sed -i "s/$id_pattern/$id_line/" "$old_rtl/regs.sv"
  grep -qxF "$id_line" "$old_rtl/regs.sv" || { echo "release_units: ID_VALUE not replaced"; exit 1; }

  # ports of each unit at the core's parameters
  python3 "$tools/release_units.py" list --core "$new_rtl/agadez_core.sv" > "$work/plan/list.tsv"
  old_sources=$(rtl_list "$old_rtl")
  new_sources=$(rtl_list "$new_rtl")
  while IFS='	' read -r name module parameters; do
    $PORT_WRITER --top "$module" $parameters -o "$work/plan/ports/old_$name.json" $old_sources \
      > "$work/plan/ports/old_$name.log" 2>&1 || { tail -5 "$work/plan/ports/old_$name.log"; exit 1; }
    $PORT_WRITER --top "$module" $parameters -o "$work/plan/ports/new_$name.json" $new_sources \
      > "$work/plan/ports/new_$name.log" 2>&1 || { tail -5 "$work/plan/ports/new_$name.log"; exit 1; }
  done < "$work/plan/list.tsv"
  python3 "$tools/release_units.py" plan --old-core "$old_rtl/agadez_core.sv" \
    --new-core "$new_rtl/agadez_core.sv" --ports "$work/plan/ports" --out "$work/plan"

  # proofs, several units at a time
  export work tools views old_rtl new_rtl REF_WRITER SYNTH_RUN EQCHECK RELEASE_UNIT_THREADS RELEASE_UNIT_WALL_S
  selected=$(cut -f1,6 "$work/plan/units.tsv" | awk -F'\t' '$2 == "-" {print $1}')
  if [ -n "$RELEASE_UNITS" ]; then
    selected=$(for name in $RELEASE_UNITS; do echo "$selected" | grep -x "$name" || true; done)
  fi
  echo "$selected" | grep . | xargs -P "$RELEASE_UNIT_JOBS" -n 1 sh "$tools/release_units.sh" one
)
test $? -eq 0 || echo "release_units: stopped before every unit had run"
set -e

python3 "$tools/release_units.py" table --work "$work" --out "$work/units.txt" --units "$RELEASE_UNITS"
