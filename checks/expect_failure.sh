#!/bin/bash
pattern=$1
shift
output=$("$@" 2>&1)
status=$?
echo "$output"
if [ $status -eq 0 ]; then
  echo "expected a failure, the command passed"
  exit 1
fi
if ! echo "$output" | grep -q -- "$pattern"; then
  echo "the command failed, but not with: $pattern"
  exit 1
fi
echo "failed as expected"
