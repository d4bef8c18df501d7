#!/bin/bash
results=$1
name=$2
shift 2
log=$(dirname "$results")/$name.log
start=$(date +%s)
if "$@" > "$log" 2>&1; then
  verdict=PASS
else
  verdict=FAIL
fi
seconds=$(( $(date +%s) - start ))
echo "$verdict $name $seconds" >> "$results"
echo "$verdict  $name  (${seconds} s, log $log)"
tail -n 4 "$log" | sed 's/^/    /'
[ "$verdict" = PASS ]
