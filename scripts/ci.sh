#!/usr/bin/env bash
# runs each CI step for both parts, the base and Agadez-TM SP, prints each step's verdict, and ends
# with the count of passed and failed steps
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"

# The four function steps are nearly all simulation and run side by side, one quarter of the
# cores each, so that one step's compile and proof phases fill the others' idle cores.
cores=$(nproc)
jobs=${CI_JOBS:-$(( (cores + 3) / 4 ))}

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
core_function() {
  local part=$1 core=agadez_core$2
  step $part core-function signoff run signoff/$core.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci-$core-function -j "$jobs"
}

chip_function() {
  local part=$1 chip=agadez_chip$2
  step $part chip-function signoff run signoff/$chip.toml --only lock,design,bench,mutants \
    --out build/signoff/ci-$chip-function -j "$jobs"
}

flow_steps() {
  local part=$1 core=agadez_core$2
  step $part core-flow make ci-flow PART=$part PNR_THREADS=$jobs
  step $part core-equivalence make equivalence PART=$part
  step $part core-early signoff run signoff/$core.toml --early $(python3 scripts/level_info.py \
    signoff/$core.toml build)/4_place.def --out build/signoff/ci-$core-early -j "$jobs"
  step $part chip-early make chip-early PART=$part
}

pids=()
for part in base sp; do
  suffix=$([ $part = sp ] && echo _sp)
  core_function $part "$suffix" > "$log_dir/$part-1.txt" & pids+=($!)
  chip_function $part "$suffix" > "$log_dir/$part-2.txt" & pids+=($!)
  flow_steps $part "$suffix" > "$log_dir/$part-3.txt" & pids+=($!)
done
for pid in "${pids[@]}"; do
  wait $pid
done

results=$(cat "$log_dir"/base-[123].txt "$log_dir"/sp-[123].txt)
echo "$results"
passed=$(grep -c '^PASS' <<< "$results")
failed=$(grep -c '^FAIL' <<< "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 12 ]
