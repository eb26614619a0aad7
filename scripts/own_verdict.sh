#!/bin/sh
# A check writes its verdict to OWN_VERDICT or prints it after "verdict:". A missing input named
# in OWN_NEED, no verdict, or a non-zero exit after a pass is a failure.
name=$1
shift
dir=${OWN_DIR:-build/own}
mkdir -p "$dir"
verdict=$dir/$name.txt
log=$dir/$name.log
rm -f "$verdict"

status=0
for input in $OWN_NEED; do
  if [ ! -e "$input" ]; then
    echo "FAIL missing input: $input" > "$verdict"
    status=1
    break
  fi
done
[ "$status" -ne 0 ] || OWN_VERDICT=$verdict "$@" > "$log" 2>&1 || status=$?

if [ ! -s "$verdict" ]; then
  grep '^verdict: ' "$log" | tail -1 | sed 's/^verdict: //' > "$verdict"
fi
if [ ! -s "$verdict" ]; then
  echo "FAIL no verdict, exit $status (see $log)" > "$verdict"
elif [ "$status" -ne 0 ] && grep -q '^PASS' "$verdict"; then
  echo "FAIL exit $status after a pass (see $log)" > "$verdict"
fi
sed -i "1s/^/$name: /" "$verdict"
cat "$verdict"
grep -q "^$name: PASS" "$verdict"
