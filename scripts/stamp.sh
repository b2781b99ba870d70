#!/bin/sh
# Content stamp of a step's inputs

# Hash each file argument and keep every other argument as written; the
# stamp is rewritten, and so made newer, only when its content changes.
# The draft has a name of its own, since two make runs side by side may
# stamp the same step.
stamp=$1
draft=$stamp.new.$$
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
  if [ -f "$input" ]; then
    sha256sum "$input"
  else
    echo "$input"
  fi
done > "$draft"
if cmp -s "$draft" "$stamp"; then
  rm "$draft"
else
  mv "$draft" "$stamp"
  echo "stamp: $stamp changed"
fi
