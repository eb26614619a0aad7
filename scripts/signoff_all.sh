#!/usr/bin/env bash
# runs the sign-off command on every level and then the project's own checks of both parts, and
# fails if any failed; SIGNOFF_ARGS adds options to each run (--record after a change that moves
# the main figures), SIGNOFF_RECORD_LEVELS the levels that renew their rows of the record alone
# (two runs side by side must not both write it), SIGNOFF_LEVELS names the configurations to run
# one after another instead, and OWN_TARGET the make target of the own checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build

failed=0
jobs=${SIGNOFF_JOBS:-7}

record() {
  case " ${SIGNOFF_RECORD_LEVELS:-} " in
    *" $1 "*) echo --record ;;
  esac
}

# the cores of both parts side by side, then the dies, whose levels check reads the cores' runs
run_pair() {
  local first=$1 second=$2 one two
  signoff run signoff/$first.toml -j "$jobs" ${SIGNOFF_ARGS:-} $(record $first) > build/signoff_$first.log 2>&1 &
  one=$!
  signoff run signoff/$second.toml -j "$jobs" ${SIGNOFF_ARGS:-} $(record $second) > build/signoff_$second.log 2>&1 &
  two=$!
  wait $one || failed=1
  wait $two || failed=1
  tail -n 1 build/signoff_$first.log build/signoff_$second.log
}

if [ -n "${SIGNOFF_LEVELS:-}" ]; then
  for level in $SIGNOFF_LEVELS; do
    signoff run signoff/$level.toml -j 8 ${SIGNOFF_ARGS:-} $(record $level) || failed=1
  done
else
  run_pair agadez_core agadez_core_sp
  run_pair agadez_chip agadez_chip_sp
fi

# the own checks of both parts side by side
make ${OWN_TARGET:-own-checks} PART=base > build/own_checks_base.log 2>&1 & base=$!
make ${OWN_TARGET:-own-checks} PART=sp > build/own_checks_sp.log 2>&1 & sp=$!
wait $base || failed=1
wait $sp || failed=1
sed -n '/^own checks:$/,$p' build/own_checks_base.log build/own_checks_sp.log
exit $failed
