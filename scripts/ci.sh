#!/usr/bin/env bash
# runs each CI step, prints its verdict, and ends with the count of passed and failed steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# the sign-off's verdict line must be one of those that let work land

step core-function signoff run signoff/agadez_core.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-core-function -j 8
step chip-function signoff run signoff/agadez_chip.toml --only lock,design,bench --out build/signoff/ci-chip-function -j 8
step core-flow make ci-flow
step core-equivalence make equivalence
step core-early signoff run signoff/agadez_core.toml --early build/core/4_place.def --out build/signoff/ci-core-early -j 8
step chip-early make chip-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
