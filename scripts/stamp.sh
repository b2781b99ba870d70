#!/bin/sh
# Content stamp of a step's inputs

# Hash each file argument and keep every other argument as written; the
# stamp is rewritten, and so made newer, only when its content changes.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
  if [ -f "$input" ]; then
    sha256sum "$input"
  else
    echo "$input"
  fi
done > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $stamp changed"
fi
