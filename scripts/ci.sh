#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Run one named check, logging its output
check() {
  local name=$1
  shift
  echo "ci: $name ..."
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "ci: $name PASS"
    passed=$((passed + 1))
  else
    echo "ci: $name FAIL (last lines of build/ci/$name.log follow)"
    tail -25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# Start the flow through placement alongside the function checks
echo "ci: flow through placement started"
make place > build/ci/place.log 2>&1 &
place_pid=$!

check model python3 model/ugs_model.py --selftest
check lint make lint
check xcheck tests/xcheck/run.sh
check xcheck-selftest tests/xcheck/run.sh --selftest
check reset-split tests/reset_split/run.sh
check reset-split-selftest tests/reset_split/run.sh --selftest
check function signoff run signoff/ugs.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff -j 4

# Judge the placed design
if wait "$place_pid"; then
  echo "ci: place PASS"
  passed=$((passed + 1))
  check floorplan make check-floorplan
  check floorplan-selftest make check-floorplan-selftest
  check early make early
else
  echo "ci: place FAIL (last lines of build/ci/place.log follow)"
  tail -25 build/ci/place.log
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
