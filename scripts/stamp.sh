#!/bin/sh
# Content stamp for make: stamp.sh STAMP FILE...
#
# Writes the SHA-256 of the named files' names and contents to STAMP, taken in the sorted order of the names
# so that the order of a file list does not count, and changes STAMP only when that digest changes, so that a stage whose inputs were checked out anew, with new dates but the same content,
# is not run again. A new stamp is dated at the epoch: results already in the build folder are taken as
# made from these inputs, and results that are missing are built in any case.
set -eu
stamp=$1
shift
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
digest=$(printf '%s\n' "$@" | LC_ALL=C sort -u | while IFS= read -r file; do
  printf '%s\n' "$file"
  sha256sum < "$file"
done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ]; then
  echo "$digest" > "$stamp"
  touch -d @0 "$stamp"
elif [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "stamp.sh: $stamp changed"
fi
