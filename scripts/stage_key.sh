#!/bin/sh
# ============================================================================
# stage_key.sh    Content key of one flow stage
# ============================================================================

# Usage: stage_key.sh KEY CONFIG SECTIONS [FILE ...]
# The key holds the settings of the named sections of the level's config.mk
# (a comma-separated list, or - for none) and the contents of the files the
# stage reads, and the words in STAGE_WORDS (settings given on make's
# command line). It is rewritten only when it changes,
# so make restarts the flow from the first stage whose content changed.

set -e
key=$1
config=$2
section=$3
shift 3

mkdir -p "$(dirname "$key")"

{
  echo "sections $section"
  echo "words ${STAGE_WORDS:-}"
  awk -v sections="$section" '
    BEGIN { count = split(sections, names, ","); for (i = 1; i <= count; i++) wanted[names[i]] = 1 }
    /^# -{20,}/ { ruler = 1; next }
    ruler && /^# / { current = substr($0, 3); ruler = 0; next }
    { ruler = 0 }
    (current in wanted) && !/^[ \t]*(#|$)/ { print }
  ' "$config"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stage_key.sh: missing $file" >&2
      exit 1
    fi
    sha256sum "$file"
  done
} > "$key.new"

if cmp -s "$key.new" "$key"; then
  rm -f "$key.new"
else
  mv "$key.new" "$key"
fi
