#!/bin/sh
# Runs one own check and prints its result line: KEY: PASS|FAIL, figure
# Usage: run_check.sh KEY LOG SECONDS [FILE ...] -- COMMAND ...
# A check passes only when its command exits 0 and prints a PASS line.
key=$1
log=$2
seconds=$3
shift 3

# Inputs that must exist
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -e "$1" ]; then
    echo "$key: FAIL, cannot run: $1 is missing"
    exit 1
  fi
  shift
done
if [ $# -eq 0 ]; then
  echo "$key: FAIL, cannot run: no command"
  exit 1
fi
shift

mkdir -p "$(dirname "$log")"
timeout "$seconds" "$@" > "$log" 2>&1
status=$?

# The last line of the form 'name: PASS, ...' or 'name: FAIL, ...' is the result.
result=$(grep -E '^[A-Za-z_ ]+: (PASS|FAIL)\b' "$log" | tail -n 1 | sed -E 's/^[^:]*: //')
if [ "$status" -eq 124 ]; then
  echo "$key: FAIL, timed out after $seconds s (log $log)"
  exit 1
fi
if [ -z "$result" ]; then
  echo "$key: FAIL, no result line, exit $status (log $log)"
  exit 1
fi
case "$result" in
  PASS*)
    if [ "$status" -ne 0 ]; then
      echo "$key: FAIL, exit $status after: $result (log $log)"
      exit 1
    fi
    echo "$key: $result"
    ;;
  *)
    echo "$key: $result (log $log)"
    exit 1
    ;;
esac
