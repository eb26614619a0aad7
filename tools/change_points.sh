#!/bin/sh
# Lists the compare points at which the change stage's netlist differs from the released core's,
# registers paired by name, in operation (scan_en and test_mode low). The two netlists differ by
# design, so the prover's exit is not the verdict: the list is, and it must name every point.
set -u
work=$(realpath -m "$CHANGE_POINTS_WORK")
rm -rf "$work"
mkdir -p "$work"
cp "$CORE_BUILD/7_eco.v" "$work/released.v"
cp "$CORE_BUILD/final.v" "$work/changed.v"
libs=""
for lib in $STD_LIB_SLOW $MACRO_LIBS_SLOW; do
  libs="$libs --lib $lib"
done
cd "$work"
$EQCHECK released.v changed.v --top "$DESIGN_TOP" $libs --paired --const scan_en=0 --const test_mode=0 \
  --clock clk_core --clock clk_link --clock spi_sck --report report.json --log eqcheck.log \
  --threads "$EQCHECK_THREADS" > run.log 2>&1
status=$?
grep -E "points that differ|registers without partner|registers have no partner|Verdict" run.log > points.txt
echo "exit $status" >> points.txt
cat points.txt
grep -q "points that differ" points.txt
