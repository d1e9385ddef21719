#!/bin/sh
set -eu
stamp=$1
shift

# Hash of the names and contents; the stamp is rewritten only when it changes
hash=$( (printf '%s\n' "$@"; sha256sum -- "$@" | cut -d' ' -f1) | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
