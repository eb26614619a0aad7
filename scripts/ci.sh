#!/usr/bin/env bash
# runs each CI step for both parts, the base and Agadez-TM SP side by side, prints each step's
# verdict, and ends with the count of passed and failed steps
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
jobs=${CI_JOBS:-7}

step() {
  local part=$1 name=$2
  shift 2
  local start=$SECONDS
  if "$@" > "$log_dir/$part-$name.log" 2>&1; then
    echo "PASS $part $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $part $name ($((SECONDS - start)) s)"
    tail -25 "$log_dir/$part-$name.log" | sed 's/^/    /'
  fi
}

# the sign-off's verdict line must be one of those that let work land
part_steps() {
  local part=$1 suffix=$2
  local core=agadez_core$suffix chip=agadez_chip$suffix
  step $part core-function signoff run signoff/$core.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci-$core-function -j "$jobs"
  step $part chip-function signoff run signoff/$chip.toml --only lock,design,bench,mutants \
    --out build/signoff/ci-$chip-function -j "$jobs"
  step $part core-flow make ci-flow PART=$part PNR_THREADS=$jobs
  step $part core-equivalence make equivalence PART=$part
  step $part core-early signoff run signoff/$core.toml --early $(python3 scripts/level_info.py \
    signoff/$core.toml build)/4_place.def --out build/signoff/ci-$core-early -j "$jobs"
  step $part chip-early make chip-early PART=$part
}

part_steps base "" > "$log_dir/base.txt" & base=$!
part_steps sp _sp > "$log_dir/sp.txt" & sp=$!
wait $base
wait $sp
cat "$log_dir/base.txt" "$log_dir/sp.txt"

passed=$(cat "$log_dir/base.txt" "$log_dir/sp.txt" | grep -c '^PASS')
failed=$(cat "$log_dir/base.txt" "$log_dir/sp.txt" | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 12 ]
