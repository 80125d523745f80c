#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one check and count it
check() {
  local name=$1
  shift
  echo "ci: running $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

check model make model-check
check function make function-check
check function-125 make function-check-125
check identity make identity
check identity-negative make test-identity
check reset-start make reset-start
check reset-start-negative make test-reset-start
check reset-domains make check-reset-domains
check reset-domains-negative make test-reset-domains
check flow make ci-flow
check equivalence make equivalence EQUIVALENCE_STAGE=4_global_place
check early make ci-early
check early-125 make ci-early-125
check withdrawn-negative make test-withdrawn
check floorplan-negative make test-floorplan-check
check xcheck make xcheck XCHECK_NETLIST=build/blr/layout/4_global_place.v
check xcheck-negative make xcheck-selftest
check scan-shift make scan-shift
check scan-shift-negative make scan-shift-selftest
check targets-negative make test-measure-targets
check rebank-negative make test-rebank-record
check ir-sensitivity-negative make test-ir-sensitivity
check feed-points-negative make test-feed-points
check power-split-negative make test-power-split
check path-groups-negative make test-path-groups
check clock-summary-negative make test-clock-summary
check handoff-sdc-negative make test-handoff-sdc

if [ "$failed" -ne 0 ]; then
  echo "ci: failed checks: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
