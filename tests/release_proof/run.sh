#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
work=${RELEASE_PROOF_WORK:?}
old_rtl=${RELEASE_OLD_RTL:?}
new_rtl=${RELEASE_NEW_RTL:-rtl}
failed=0

stop() {
  echo "release_proof: $1"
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
mkdir -p "$inputs/release_1_1" "$inputs/release_1_2" "$inputs/faulty"
cp "$here/clk_gate.sv" "$here/cnt_proof.sv" "$here/mbist_proof.sv" "$here/cnt.sby" "$here/mbist.sby" "$inputs/"

# both releases' cnt read the package of release 1.2
cmp -s "$old_rtl/agadez_pkg.sv" "$new_rtl/agadez_pkg.sv" || stop "agadez_pkg.sv differs between the releases"
cp "$new_rtl/agadez_pkg.sv" "$inputs/release_1_2/"

# The concurrent assertions are taken out of both copies, since read_slang refuses their
# implications. They hold no logic, and the check below sees that nothing else changed.
for unit in cnt mbist; do
  for side in old new; do
    if [ $side = old ]; then
      source=$old_rtl/$unit.sv
      copy=$inputs/release_1_1/${unit}_release_1_1.sv
      sed -e "s/^module $unit\b/module ${unit}_release_1_1/" -e '/^ *assert property/d' "$source" > "$copy"
      grep -q "^module ${unit}_release_1_1\b" "$copy" || stop "release 1.1's $unit was not renamed"
    else
      source=$new_rtl/$unit.sv
      copy=$inputs/release_1_2/$unit.sv
      sed '/^ *assert property/d' "$source" > "$copy"
    fi
    removed=$(grep -c '^ *assert property' "$source" || true)
    lines_source=$(wc -l < "$source")
    lines_copy=$(wc -l < "$copy")
    [ $((lines_source - lines_copy)) -eq "$removed" ] || stop "$copy lost more than its assertions"
    if grep -q '\bproperty\b\|\bsequence\b' "$copy"; then
      stop "$copy still holds a property"
    fi
  done
done

# one enable term dropped from a clock gate of each unit
sed '/assign rdata_load/s/ || read_stale;$/;/' "$inputs/release_1_2/cnt.sv" > "$inputs/faulty/cnt.sv"
sed '/assign bist_load/s/ || start;$/;/' "$inputs/release_1_2/mbist.sv" > "$inputs/faulty/mbist.sv"
faulty_ready=
for unit in cnt mbist; do
  changed=$(diff "$inputs/release_1_2/$unit.sv" "$inputs/faulty/$unit.sv" | grep -c '^>' || true)
  if [ "$changed" -eq 1 ]; then
    faulty_ready="$faulty_ready $unit"
  fi
done

for unit in cnt mbist; do
  for task in prove faulty; do
    dir=$work/${unit}_$task
    if [ $task = faulty ] && ! echo "$faulty_ready" | grep -qw $unit; then
      printf '%s\t%s\t%s\t%s\t%s\n' $unit $task MISSED - "the enable term to drop was not found" | tee -a "$summary"
      failed=1
      continue
    fi
    start=$(date +%s)
    rc=0
    # sby takes the paths in [files] from the folder it runs in
    (cd "$inputs" && sby -f -d "$dir" $unit.sby $task) > "$work/${unit}_$task.log" 2>&1 || rc=$?
    seconds=$(($(date +%s) - start))
    status=$(cut -d' ' -f1 "$dir/status" 2>/dev/null || echo NONE)
    if [ $task = prove ]; then
      if [ $rc -eq 0 ] && [ "$status" = PASS ] && grep -q 'successful proof by k-induction' "$dir/logfile.txt"; then
        verdict=PASS
        detail="k-induction, depth $(sed -n 's/^prove: depth //p' "$inputs/$unit.sby")"
      else
        verdict=FAIL
        detail="sby $status, exit $rc"
        failed=1
      fi
    else
      step=$(sed -n "s/.*failed assertion ${unit}_proof\.output_equal at .* step \([0-9]*\)$/\1/p" "$dir/logfile.txt")
      if [ $rc -eq 2 ] && [ "$status" = FAIL ] && [ -n "$step" ] && [ -f "$dir/engine_0/trace.vcd" ]; then
        verdict=FOUND
        detail="outputs differ at step $step"
      else
        verdict=MISSED
        detail="sby $status, exit $rc"
        failed=1
      fi
    fi
    printf '%s\t%s\t%s\t%ss\t%s\n' $unit $task $verdict $seconds "$detail" | tee -a "$summary"
  done
done

[ $failed -eq 0 ] || stop "a proof did not pass or a faulty copy was not caught"
