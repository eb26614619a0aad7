#!/bin/sh
# One session for each mode and corner, since a session holds one corner's libraries. A
# precheck, where given, may settle the check before any session.
script=$1
modes=$2
shift 2
parts=${OWN_VERDICT%.txt}.sessions
rm -f "$parts"

if [ -n "$OWN_PRECHECK" ]; then
  $OWN_PRECHECK || { [ -s "$OWN_VERDICT" ] || echo "FAIL precheck $OWN_PRECHECK exited $?" > "$OWN_VERDICT"; exit 1; }
  [ -s "$OWN_VERDICT" ] && exit 0
fi

status=0
for mode in $modes; do
  for corner in $OWN_CORNERS; do
    one=$parts.one
    rm -f "$one"
    echo "session $mode $corner"
    OWN_MODE=$mode OWN_CORNER=$corner OWN_VERDICT=$one "$@" "$script" || status=1
    if [ ! -s "$one" ]; then
      echo "FAIL $mode/$corner: no verdict from the session" >> "$parts"
      status=1
      continue
    fi
    if grep -q '^FAIL missing input' "$one"; then
      cp "$one" "$OWN_VERDICT"
      exit 1
    fi
    sed "s|^\([A-Z]*\) |\1 $mode/$corner: |" "$one" >> "$parts"
    rm -f "$one"
  done
done

sessions=$(wc -l < "$parts")
misses=$(grep -c '^FAIL' "$parts")
if [ "$status" -ne 0 ] || [ "$misses" -ne 0 ]; then
  echo "FAIL $misses of $sessions sessions miss: $(grep '^FAIL' "$parts" | sed 's/^FAIL //' | paste -sd ';' | sed 's/;/; /g')" > "$OWN_VERDICT"
  exit 1
fi
echo "PASS $sessions sessions: $(sed 's/^PASS //' "$parts" | paste -sd ';' | sed 's/;/; /g')" > "$OWN_VERDICT"
