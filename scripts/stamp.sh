#!/bin/sh
# usage: stamp.sh STAMP_FILE SETTINGS FILE...
# The stamp holds a hash of the files' contents and the settings. It is rewritten only when that
# hash changes, so make sees a new date on it only after a real change.
stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done
new=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
  exit 0
fi
echo "$new" > "$stamp"
