#!/bin/sh
# Landing checks, run by 'make ci'. The function checks, the flow through global placement and
# the short checks run side by side, each on its own pinned thread count, and every step runs
# even when another fails.
set -u

logs=build/ci
mkdir -p $logs
rm -f $logs/*.log $logs/*.status

step() {
  name=$1
  shift
  if "$@" > $logs/$name.log 2>&1; then
    echo passed > $logs/$name.status
  else
    echo FAILED > $logs/$name.status
  fi
}

# The patched copies of the sources, which several groups read, are made first.
step sources make reva-src revb-src

# GROUPS
# The function checks of revision A take 8 threads, the flow of the base layout 6 and the short
# checks one, three while the clock gate check or revision B's bench builds. The early run starts
# after the other groups have ended, so it takes 8.
( step function make ci-function CORES=8 ) &
( step place make ci-place; step early make ci-early CORES=8 ) &
( step model make test-model; step xcheck make reva-xcheck; step gates make reva-clock-gates; \
  step revb sh -c "make revb-test-model && make revb-bench ECO_CORES=3" ) &
wait

# RESULTS
passed=0
failed=0
failures=""
for name in sources model function xcheck gates revb place early; do
  echo "=== $name"
  cat $logs/$name.log
  status=$(cat $logs/$name.status 2>/dev/null || echo FAILED)
  echo "=== $name: $status"
  if [ "$status" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
