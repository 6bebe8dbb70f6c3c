#!/bin/sh
# ----------------------------------------------------------------------
# stamp.sh
# Rewrite a stage stamp when its inputs' content changes
# ----------------------------------------------------------------------

set -eu

stamp=$1
shift

# A missing input stops the stage here rather than hashing to a stale stamp.
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp.sh: missing input $input" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"

# The stamp keeps its date while the hashes are the same, so make sees the
# stage as current even when an input was touched.
if [ -f "$stamp" ] && cmp -s "$stamp" "$stamp.new"; then
  rm -f "$stamp.new"
else
  mv -f "$stamp.new" "$stamp"
fi
