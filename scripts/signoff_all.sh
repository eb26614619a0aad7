#!/usr/bin/env bash
# runs the sign-off command on every level and then the project's own checks, and fails if any failed;
# SIGNOFF_ARGS adds options to each run (--record after a change that moves the main figures),
# SIGNOFF_LEVELS names the configurations and OWN_TARGET the make target of the own checks
set -u
cd "$(dirname "$0")/.."

failed=0
for level in ${SIGNOFF_LEVELS:-agadez_core agadez_chip}; do
  if ! signoff run signoff/$level.toml -j 8 ${SIGNOFF_ARGS:-}; then
    failed=1
  fi
done
if ! make ${OWN_TARGET:-own-checks}; then
  failed=1
fi
exit $failed
