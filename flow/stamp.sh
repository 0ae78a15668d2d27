#!/usr/bin/env bash
# ============================================================================
# stamp.sh
# Rewrite a stage stamp only when its inputs change
# ============================================================================
# Usage: stamp.sh STAMP FILE... [-- SETTING...]
set -euo pipefail

stamp=$1
shift

# A stamp written over a stage's output destroys it
case $stamp in
  */.stamp/*) ;;
  *) echo "stamp.sh: $stamp is not under a .stamp folder" >&2; exit 1 ;;
esac

files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

# Content hash of every input file and setting
digest=$(
  {
    for file in "${files[@]}"; do
      if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
      fi
      printf '%s ' "$file"
      sha256sum < "$file"
    done
    printf '%s\n' "$@"
  } | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
