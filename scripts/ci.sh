#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

placed=build/flow/results/asap7/pbc_top/base/3_place.odb

step cases make check-cases
step function signoff run signoff/pbc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step place make place
step placed-checks make check-place
step early signoff run signoff/pbc_top.toml --early "$placed" --out build/signoff/ci_early
step floorplan-self-test make test-check-placed
step transfer-words make check-transfer-words
step transfer-words-self-test make test-check-transfer-words

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
