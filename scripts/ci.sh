#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, record its verdict
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
  tail -n 25 "build/ci/$name.log"
}

# Run the sign-off on a part of a level; FAIL and ERROR exit non-zero
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/$name.out"
}

# Function and coverage of both levels
signoff_step stop_function signoff/ring_stop.toml --only lock,design,bench,mutants,coverage
signoff_step top_function signoff/ring_top.toml --only lock,design,bench,coverage

# Stop flow through placement, with its own checks
step stop_flow make ci-flow

# Constraints and taps of both levels before routing
signoff_step stop_early signoff/ring_stop.toml --early build/ring_stop/3_place.odb
step top_synth make top-synth stop-abstract
signoff_step top_early signoff/ring_top.toml --early build/ring_top/1_synth.v -D stop_views=build/ring_top/abstract

echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
