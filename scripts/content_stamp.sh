#!/bin/sh
# Content stamp

# Rewrite the stamp only when the content of an input changed, so that
# make reruns a stage on content rather than on dates.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
  if [ -f "$input" ]; then
    sha256sum "$input"
  else
    echo "missing $input"
  fi
done > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
  mv "$stamp.new" "$stamp"
fi
