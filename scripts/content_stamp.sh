#!/bin/sh
# ============================================================================
# content_stamp.sh    Stamp that changes only with content
# ============================================================================

# Usage: content_stamp.sh FILE STAMP [TARGET]
# Writes the checksum of FILE to STAMP when it differs from the one there.
# With TARGET, FILE is also moved to TARGET when its content is new, so that
# the target keeps its date while its content stays the same.

set -e
file=$1
stamp=$2
target=$3

if [ ! -s "$file" ]; then
  echo "content_stamp.sh: missing or empty $file" >&2
  exit 1
fi

sha256sum < "$file" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp" && { [ -z "$target" ] || [ -f "$target" ]; }; then
  rm -f "$stamp.new"
  if [ -n "$target" ]; then
    rm -f "$file"
  fi
else
  mv "$stamp.new" "$stamp"
  if [ -n "$target" ]; then
    mv "$file" "$target"
  fi
fi
