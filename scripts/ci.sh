#!/usr/bin/env bash
# Checks run on every landing; each step counts as one test
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: build/ci/$name.log)"
    tail -30 "build/ci/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step bench-and-mutants make mutants
step compare-cases make compare-cases
step virus-properties make virus-properties
step bench-4state make bench-4state
step sram-models make sram-models
step synth make synth
step floorplan make floorplan
step place make place
step flow-checks make flow-checks
step equivalence make equivalence
step early make early
step check-floorplan make check-floorplan
step checks-refuse make checks-refuse
step gds-names-refuse make gds-names-refuse
step production-test-cases make production-test-cases
step transition-cases make transition-cases
step deep-bench-and-mutants make deep-mutants
step deep-bench-4state make deep-bench-4state
step deep-synth make deep-synth
step deep-place make deep-place
step deep-flow-checks make deep-flow-checks
step deep-equivalence make deep-equivalence
step deep-early make deep-early
step deep-check-floorplan make deep-check-floorplan
step pad-level signoff run signoff/aucuba_io.toml --only lock --out build/signoff_io_ci
step pad-diode-step make pad-diode-step

if ((failed > 0)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
