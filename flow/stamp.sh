#!/bin/sh
# Stage input stamp
#
# Rewrites the stamp only when the content of an input changed, so that make
# redoes a stage on a change of content and never on a date alone.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: missing input $input" >&2
    exit 1
  fi
done
sha256sum "$@" >"$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
fi
