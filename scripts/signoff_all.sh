#!/usr/bin/env bash
# runs the sign-off command on every level and then the project's own checks, and fails if any failed
set -u
cd "$(dirname "$0")/.."

failed=0
for level in agadez_core agadez_chip; do
  if ! signoff run signoff/$level.toml -j 8; then
    failed=1
  fi
done
if ! make own-checks; then
  failed=1
fi
exit $failed
