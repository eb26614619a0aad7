#!/bin/sh
# arguments: LABEL:EXIT:VERDICT for each run
status=PASS
text=""
for run in "$@"; do
  label=${run%%:*}
  rest=${run#*:}
  code=${rest%%:*}
  line=${rest#*:}
  case "$line" in
    PASS*) [ "$code" -eq 0 ] || { status=FAIL; line="$line, but exit $code"; } ;;
    "") status=FAIL; line="no verdict, exit $code" ;;
    *) status=FAIL ;;
  esac
  text="$text; $label $line"
done
echo "verdict: $status ${text#; }"
[ "$status" = PASS ]
