#!/bin/bash
output=$("$@" 2>&1)
status=$?
echo "$output"
if [ $status -eq 0 ]; then
  echo "expected a failure, the command passed"
  exit 1
fi
if ! echo "$output" | grep -q '^FAIL '; then
  echo "the command failed without a verdict line"
  exit 1
fi
echo "failed as expected"
