#!/bin/bash
results=$1
if [ ! -s "$results" ]; then
  echo "ci: no step ran"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
