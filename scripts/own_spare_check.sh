#!/bin/sh
# The placement figures and the regions take one session each. The trial runs at each corner of
# OWN_SPARE_CORNERS in sessions side by side. Arguments: the router's command.
dir=$OWN_DIR
rm -f "$dir"/spare_cells.part.* "$dir"/spare_trial*.tsv "$dir"/spare_trial.txt "$dir"/spare_regions.txt

part() {
  label=$1
  script=$2
  shift 2
  OWN_VERDICT=$dir/spare_cells.part.$label "$@" "$script" > "$dir/spare_cells_$label.log" 2>&1
}

joined() {
  label=$1
  code=$2
  echo "$label:$code:$(head -1 "$dir/spare_cells.part.$label" 2>/dev/null)"
}

part placement scripts/own_spare_cells.tcl "$@"
placement=$?
part regions scripts/own_spare_regions.tcl "$@"
regions=$?

pids=""
for corner in $OWN_SPARE_CORNERS; do
  part "$corner" scripts/own_spare_trial.tcl env OWN_CORNER="$corner" "$@" &
  pids="$pids $!"
done
results=""
set -- $pids
for corner in $OWN_SPARE_CORNERS; do
  wait "$1"
  results="$results $corner:$?"
  shift
done

tables=""
for corner in $OWN_SPARE_CORNERS; do
  tables="$tables $dir/spare_trial_$corner.tsv"
done
$OWN_PYTHON scripts/own_spare_report.py "$dir/spare_trial.txt" "$dir/spare_regions.txt" $tables
report=$?

set -- "$(joined placement $placement)" "$(joined regions $regions)"
for result in $results; do
  set -- "$@" "$(joined "${result%:*}" "${result##*:}")"
done
if [ -z "$OWN_SPARE_CORNERS" ]; then
  set -- "$@" "trial:1:FAIL no corner given"
fi
if [ "$report" -ne 0 ]; then
  set -- "$@" "report:$report:FAIL no table in $dir/spare_trial.txt"
fi
scripts/own_join.sh "$@"
