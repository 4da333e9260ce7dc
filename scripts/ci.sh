#!/bin/sh
# Landing checks, run by 'make ci'. Each step is run even when an earlier one fails.
set -u

passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED"
  fi
}

step model make test-model
step function make ci-function
step xcheck make xcheck
step place make ci-place
step early make ci-early

if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
