#!/bin/sh
# Rewrites a stage's stamp only when the hash of its settings and input files changes.
# usage: stamp.sh STAMP 'SETTINGS' FILE...
set -eu
stamp=$1
settings=$2
shift 2
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file for $stamp" >&2
    exit 1
  fi
done
hash=$( { printf '%s\n' "$settings"; for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
echo "inputs of $(basename "$stamp" .hash) changed"
