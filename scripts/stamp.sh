#!/usr/bin/env bash
# The stamp is rewritten only when the digest of its inputs changes, so make goes by content, not dates.
# An input is a file, or =TEXT for a setting.
set -euo pipefail
stamp=$1
shift
digest=$(
  for input in "$@"; do
    if [[ $input == =* ]]; then
      printf '%s\n' "${input#=}"
    else
      printf '%s %s\n' "$(basename "$input")" "$(sha256sum < "$input" | cut -d' ' -f1)"
    fi
  done | sha256sum | cut -d' ' -f1
)
mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
  echo "$digest" > "$stamp"
  echo "inputs of $(basename "$stamp" .sha) changed"
fi
