#!/bin/sh
# Content stamp for make: stamp.sh STAMP FILE...
#
# Writes the SHA-256 of the named files' names and contents to STAMP, and changes STAMP only when that
# digest changes, so that a stage whose inputs were checked out anew, with new dates but the same content,
# is not run again. A new stamp is dated at the epoch: results already in the build folder are taken as
# made from these inputs, and results that are missing are built in any case.
set -eu
stamp=$1
shift
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
digest=$(for file in "$@"; do printf '%s\n' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ]; then
  echo "$digest" > "$stamp"
  touch -d @0 "$stamp"
elif [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "stamp.sh: $stamp changed"
fi
