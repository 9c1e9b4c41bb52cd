#!/usr/bin/env bash
# ============================================================================
# run_check.sh    Run one check and print its verdict line
# ============================================================================

# Usage: run_check.sh [--expect-fail] NAME LOG SECONDS COMMAND...
#
# The command's output goes to LOG. Its verdict is the last line that starts
# with "PASS " or "FAIL ". The check passes only when the command exits 0 and
# that line says PASS, so a crash, a time-out or a missing verdict fails.
# With --expect-fail the command runs on a deliberately bad input, and the
# check passes only when the command fails with a FAIL line of its own.

set -u

expect_fail=0
if [[ ${1:-} == --expect-fail ]]; then
  expect_fail=1
  shift
fi
if (( $# < 4 )); then
  echo "usage: run_check.sh [--expect-fail] NAME LOG SECONDS COMMAND..." >&2
  exit 2
fi
name=$1
log=$2
limit=$3
shift 3

mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout --kill-after=10 "$limit" "$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
if (( status == 124 || status == 137 )); then
  reason="timed out after ${limit} s"
elif [[ -z $verdict ]]; then
  reason="no verdict, exit status $status"
else
  reason=""
fi

# normal run
if (( ! expect_fail )); then
  if (( status == 0 )) && [[ $verdict == PASS* ]]; then
    echo "$verdict [${elapsed} s]"
    exit 0
  fi
  if [[ -n $reason ]]; then
    echo "FAIL $name: $reason, see $log [${elapsed} s]"
  else
    echo "$verdict [${elapsed} s, exit status $status]"
  fi
  tail -n 20 "$log" | sed 's/^/    /'
  exit 1
fi

# run on a bad input
if (( status != 0 )) && [[ $verdict == FAIL* ]]; then
  echo "PASS demo $name: the bad input fails as it must [${elapsed} s]"
  echo "    $verdict"
  exit 0
fi
if [[ -n $reason ]]; then
  echo "FAIL demo $name: the bad input gave no verdict ($reason), see $log [${elapsed} s]"
else
  echo "FAIL demo $name: the bad input passed, see $log [${elapsed} s]"
  echo "    $verdict"
fi
exit 1
