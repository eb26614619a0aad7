#!/bin/sh
# The simulator exits 0 after a failing run of the chip testbench, so each run passes only on
# its BENCH PASS line.
tests=$1
shift
logs=${OWN_VERDICT%.txt}
passed=""
failed=""
for test in $tests; do
  log=$logs.$test.log
  status=0
  "$@" +test=$test > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    passed="$passed $test"
  else
    last=$(grep '^BENCH FAIL' "$log" | tail -1)
    failed="$failed; $test: exit $status, ${last:-no BENCH line} (see $log)"
  fi
done
if [ -n "$failed" ]; then
  echo "FAIL${failed#;}" > "$OWN_VERDICT"
  exit 1
fi
echo "PASS BENCH PASS in${passed}" > "$OWN_VERDICT"
