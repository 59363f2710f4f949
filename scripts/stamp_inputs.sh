#!/bin/bash
# Content stamp of a stage's inputs
#
# Usage: stamp_inputs.sh STAMP SETTINGS FILE...
# The stamp is rewritten only when the settings or the content of a file
# change, so make redoes a stage on content and never on a date.
set -euo pipefail

stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
new=$( { echo "$settings"; for file in "$@"; do
  test -f "$file" || { echo "stamp_inputs: $file is missing" >&2; exit 1; }
  echo "$file $(sha256sum < "$file" | cut -c1-64)"
done; } | sha256sum | cut -c1-64)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
  exit 0
fi
echo "$new" > "$stamp"
echo "stamp_inputs: $(basename "$stamp") changed"
