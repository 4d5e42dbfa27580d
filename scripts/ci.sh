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
  signoff run signoff/waitara_sps.toml -j 6 --out "$out" "$@"
}

# The bench, coverage and mutants need only the sources, so they run beside the flow:
# six jobs there and eight in the flow. Their result is reported after the flow's steps.
signoff_step build/ci/signoff-function --only lock,design,bench,coverage,mutants \
  > build/ci/function.log 2>&1 &
function_pid=$!

step flow       make place THREADS=8
step equivalence make equivalence THREADS=8
step early      make early
step floorplan  make check-floorplan
step floorplan_refuses_bad_input make check-floorplan-fails
step reset_domains make check-reset-domains
step reset_domains_refuses_bad_input make check-reset-domains-fails

# The metal ECO's function checks take the flow's eight threads once its steps are done,
# while the function run above goes on. Its configuration reads the kit update's Liberty,
# which make kit-update writes in a second.
step patched    make patched kit-update
step function_metal signoff run signoff/waitara_sps_metal_eco.toml -j 8 --out build/ci/signoff-metal \
  --only lock,design,bench

echo "== function: signoff run --only lock,design,bench,coverage,mutants"
if wait "$function_pid"; then
  passed=$((passed + 1))
  echo "   passed"
else
  failed=$((failed + 1))
  failures+=("function")
  echo "   FAILED, last lines of build/ci/function.log:"
  tail -n 30 build/ci/function.log | sed 's/^/   | /'
fi

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
