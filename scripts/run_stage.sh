#!/bin/bash
# Runs one flow stage into its log and records its wall time beside it.
log=$1
shift
mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "$seconds" > "${log%.log}.seconds"
if [ $status -ne 0 ]; then
  tail -n 30 "$log" >&2
  echo "failed after $seconds s: $log" >&2
  exit $status
fi
echo "$(basename "${log%.log}"): $seconds s"
