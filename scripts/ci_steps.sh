#!/usr/bin/env bash
# ===========================================================================
# ci_steps.sh : continuous-integration steps with a pass count
# ===========================================================================
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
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

step "sign-off lock, design, bench, mutants" make --no-print-directory ci-signoff
step "tree equals release 1.3, selftest"     make --no-print-directory tree-check tree-check-selftest
step "counter proof, selftest"               make --no-print-directory counter-proof counter-proof-selftest
step "flow through placement"                make --no-print-directory place
step "equivalence of the placed netlist"     make --no-print-directory equiv
step "early sign-off on the placed layout"   make --no-print-directory ci-early
step "floorplan and scan targets"            make --no-print-directory check-targets
step "target check fails on bad inputs"      make --no-print-directory check-targets-selftest
step "sign-off verdict fails on bad steps"   make --no-print-directory signoff-verdict-selftest

echo
for name in "${failures[@]+"${failures[@]}"}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
