#!/usr/bin/env bash
# Landing checks: every step runs, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# Cases and unit tests
step "cases are current" make check-cases
step "mode figures against the standard" make mode-test
for area in frontend fft estimator equalizer control; do
  step "$area lint" make "$area-lint"
  step "$area unit test" make "$area-test"
done
step "fft unit test at word widths 16 and 20" make fft-test-widths
step "estimator window drift" make estimator-drift
step "estimator backoff change" make estimator-backoff
step "tracking loops unit test" make loops-test
step "hand-off compare judge" make check-handoff-judge
step "mask compare judge" make check-mask-compare

# The flow through placement, equivalence, early sign-off and the floorplan
# check runs beside the sign-off groups on the sources, which leave most
# cores idle; alone one after the other they took 21 minutes
mkdir -p build
make flow-ci > build/ci-flow.log 2>&1 &
flow_pid=$!
step "lock, design, bench, mutants and coverage" make bench
flow_status=0
wait $flow_pid || flow_status=$?
step "flow (run beside the sign-off groups)" sh -c 'cat build/ci-flow.log; exit $0' "$flow_status"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
