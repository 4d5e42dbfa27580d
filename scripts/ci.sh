#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with a pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED, last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# sign-off exits 0 on OPEN and PARTIAL, when every failure is listed as pending
signoff_step() {
  local out=$1
  shift
  signoff run signoff/waitara_sps.toml -j 8 --out "$out" "$@"
}

# Mutants join once the bench passes, and coverage at RTL freeze.
step function   signoff_step build/ci/signoff-function --only lock,design,bench
step flow       make place
step equivalence make equivalence
step early      make early
step floorplan  make check-floorplan
step floorplan_refuses_bad_input make check-floorplan-fails

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
