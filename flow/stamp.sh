#!/bin/bash
# Usage: stamp.sh STAMP FILE... -- WORD...
# Writes the content hash of the files and words to STAMP, and touches STAMP
# only when that hash changes, so that make follows content and not dates.
set -euo pipefail

stamp=$1
shift
{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
      echo "stamp.sh: missing input $1" >&2
      exit 1
    fi
    printf '%s %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1"
    shift
  done
  [ $# -gt 0 ] && shift
  for word in "$@"; do
    printf '%s\n' "$word"
  done
} > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv -f "$stamp.new" "$stamp"
fi
