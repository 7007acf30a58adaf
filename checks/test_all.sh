#!/bin/bash
# Runs every check that CI runs, in order, and prints 'N passed, N failed' last.
cd "$(dirname "$0")/.." || exit 2
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if timeout 5400 "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

# specification lock, design description, testbench, coverage and mutants
step signoff-function signoff run signoff/julgoldite_ilc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff-function

# reference model
step reference-model python3 -m pytest -q model

# OCC pulses and known control outputs after reset, on the RTL
step occ-check python3 checks/occ_check.py
step four-state make four-state

# synthesis through global placement, equivalence, floorplan targets
step flow make ci-flow
step equivalence make equivalence
step scan-flush make scan-flush
step floorplan-check make floorplan-check
step signoff-early signoff run signoff/julgoldite_ilc.toml --early build/flow/global.def -j 8 --out build/ci/signoff-early

echo
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
