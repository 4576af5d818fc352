#!/bin/bash
# Content stamp of a stage's inputs
# Rewrites the stamp only when the hash of the named files and words changes,
# so that make redoes a stage on a change of content and never on a date.
set -euo pipefail
stamp=$1
shift
hash=$(
  for item in "$@"; do
    if [ -f "$item" ]; then
      printf '%s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
    elif [ -e "$item" ]; then
      echo "stamp: $item is not a file" >&2
      exit 1
    elif [[ "$item" == */* || "$item" == *.* ]]; then
      echo "stamp: missing input $item" >&2
      exit 1
    else
      printf 'word %s\n' "$item"
    fi
  done | sha256sum | cut -d' ' -f1
)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .hash) changed"
fi
