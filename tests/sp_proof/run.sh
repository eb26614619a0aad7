#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
work=${SP_PROOF_WORK:?}
rtl=${SP_PROOF_RTL:-rtl}
failed=0

stop() {
  echo "sp_proof: $1"
  echo "ERROR $1" >> "$summary"
  exit 1
}

mkdir -p "$work"
work=$(cd "$work" && pwd)
inputs=$work/inputs
summary=$work/summary.txt
: > "$summary"
for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v $tool > /dev/null || stop "$tool not found"
done

rm -rf "$inputs"
mkdir -p "$inputs/copies" "$inputs/faulty"
cp "$here/macro_models.sv" "$here/gate_cell.sv" "$here/sp_wrapper_proof.sv" "$here/sp_wrapper.sby" "$inputs/"
cp "$rtl/clk_gate.sv" "$inputs/copies/"

# Both parts' packages are named agadez_part, so each copy of the package and of ram_2p takes the
# part's name. The concurrent assertions are taken out, since read_slang refuses implications;
# the miter assumes ram_sp's own assertion instead.
sed '/^ *assert property/d' "$rtl/ram_2p.sv" > "$inputs/ram_2p_stripped.sv"
for part in base sp; do
  package=$rtl/part/agadez_part_$part.sv
  sed "s/^package agadez_part;/package agadez_part_$part;/" "$package" > "$inputs/copies/agadez_part_$part.sv"
  grep -q "^package agadez_part_$part;" "$inputs/copies/agadez_part_$part.sv" || stop "$package was not renamed"

  copy=$inputs/copies/ram_2p_$part.sv
  sed -e "s/^module ram_2p\b/module ram_2p_$part/" -e "s/\bagadez_part::/agadez_part_$part::/g" \
    "$inputs/ram_2p_stripped.sv" > "$copy"
  grep -q "^module ram_2p_$part\b" "$copy" || stop "ram_2p was not renamed for $part"
  if grep -q '\bagadez_part::\|\bproperty\b' "$copy"; then
    stop "$copy still names agadez_part or holds a property"
  fi
  sed -e "s/^module ram_2p_$part\b/module ram_2p/" -e "s/\bagadez_part_$part::/agadez_part::/g" "$copy" \
    | cmp -s - "$inputs/ram_2p_stripped.sv" || stop "$copy differs from ram_2p in more than its names"
done
removed=$(grep -c '^ *assert property' "$rtl/ram_2p.sv" || true)
[ $(($(wc -l < "$rtl/ram_2p.sv") - $(wc -l < "$inputs/ram_2p_stripped.sv"))) -eq "$removed" ] || stop "ram_2p lost more than its assertions"

sed '/^ *assert property/d' "$rtl/ram_sp.sv" > "$inputs/copies/ram_sp.sv"
removed=$(grep -c '^ *assert property' "$rtl/ram_sp.sv" || true)
[ $(($(wc -l < "$rtl/ram_sp.sv") - $(wc -l < "$inputs/copies/ram_sp.sv"))) -eq "$removed" ] || stop "ram_sp lost more than its assertions"
if grep -q '\bproperty\b' "$inputs/copies/ram_sp.sv"; then
  stop "ram_sp still holds a property"
fi

# b_load from the port's enable alone, so a write without a read loads b_q
sed '/b_load <=/s/(b_men && b_ren) ||/b_men ||/' "$inputs/copies/ram_sp.sv" > "$inputs/faulty/ram_sp.sv"
changed=$(diff "$inputs/copies/ram_sp.sv" "$inputs/faulty/ram_sp.sv" | grep -c '^>' || true)

for task in prove b_load unassumed; do
  dir=$work/$task
  if [ $task = b_load ] && [ "$changed" -ne 1 ]; then
    printf '%s\t%s\t%s\t%s\n' $task MISSED - "the b_load term to change was not found" | tee -a "$summary"
    failed=1
    continue
  fi
  start=$(date +%s)
  rc=0
  # sby takes the paths in [files] from the folder it runs in
  (cd "$inputs" && sby -f -d "$dir" sp_wrapper.sby $task) > "$work/$task.log" 2>&1 || rc=$?
  seconds=$(($(date +%s) - start))
  status=$(cut -d' ' -f1 "$dir/status" 2>/dev/null || echo NONE)
  if [ $task = prove ]; then
    if [ $rc -eq 0 ] && [ "$status" = PASS ] && grep -q 'successful proof by k-induction' "$dir/logfile.txt"; then
      verdict=PASS
      detail="k-induction, depth $(sed -n 's/^prove: depth //p' "$inputs/sp_wrapper.sby")"
    else
      verdict=FAIL
      detail="sby $status, exit $rc"
      failed=1
    fi
  else
    found=$(sed -n 's/.*failed assertion sp_wrapper_proof\.\(a_equal\|b_equal\|word_equal\) at .* step \([0-9]*\)$/\1 fails at step \2/p' "$dir/logfile.txt" | head -n 1)
    if [ $rc -eq 2 ] && [ "$status" = FAIL ] && [ -n "$found" ] && [ -f "$dir/engine_0/trace.vcd" ]; then
      verdict=FOUND
      detail="$found"
    else
      verdict=MISSED
      detail="sby $status, exit $rc"
      failed=1
    fi
  fi
  printf '%s\t%s\t%ss\t%s\n' $task $verdict $seconds "$detail" | tee -a "$summary"
done

[ $failed -eq 0 ] || stop "the proof did not pass or a bad input was not caught"
