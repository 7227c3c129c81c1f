#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="build/ci/${name}.log"
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/        /'
  fi
}

step signoff-function make signoff-function
step synthesis make synth
step sram-check-derate make sram-check-derate
step sram-check-derate-fails make test-sram-check-derate
step xcheck-rtl make xcheck
step sram-unit make sram-unit
step sram-unit-fails make test-sram-unit
step sram-idle make sram-idle
step sram-idle-fails make test-sram-idle
step line-record-unit make line-record-unit
step mutant-94-fails make test-mutant-94
step bench-four-state make bench-four-state
step pool-port-check-fails make test-port-check
step shift-reset make shift-reset
step shift-reset-fails make test-shift-reset
step xcheck-netlist make xcheck-netlist
step frame-rate make rate
step frame-rate-fails make test-rate
step layout make ${CI_LAYOUT_TARGET:-eco}
step early-signoff make early
step floorplan-check make check-floorplan
step outline-check make check-outline
step outline-check-fails make test-outline-check
step floorplan-check-fails make test-floorplan-check
step equivalence make equiv
step mutant-proof-fails make test-mutant-equiv
step scan-shift make scan-sim
step scan-shift-fails make test-scan-sim
step routed-timing make routed-timing
step routed-timing-fails make test-routed-timing
step compliance make compliance
step compliance-fails make test-compliance
step channel-load make channel-load
step channel-load-fails make test-channel-load

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
