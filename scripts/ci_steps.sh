#!/usr/bin/env bash
# ===========================================================================
# ci_steps.sh : continuous-integration steps with a pass count
# ===========================================================================
set -uo pipefail

mkdir -p build/ci
rm -f build/ci/*.result build/ci/*.log

# step LANE NAME COMMAND... runs one step and writes its result
step() {
  local lane="$1" name="$2"
  shift 2
  local start=$SECONDS
  if "$@" >> "build/ci/$lane.log" 2>&1; then
    echo "pass ($((SECONDS - start)) s) $name" >> "build/ci/$lane.result"
  else
    echo "FAIL ($((SECONDS - start)) s) $name" >> "build/ci/$lane.result"
  fi
}

# Checks of the RTL, bench and proofs
rtl_lane() {
  step rtl "sign-off lock, design, bench, coverage, mutants" make --no-print-directory ci-signoff
  step rtl "bench, 20 random seeds, selftest"  make --no-print-directory bench-seeds bench-seeds-selftest
  step rtl "tree equals release 1.3, selftest" make --no-print-directory tree-check tree-check-selftest
  step rtl "counter proof, selftest"           make --no-print-directory counter-proof counter-proof-selftest
  step rtl "sign-off verdict fails on bad steps" make --no-print-directory signoff-verdict-selftest
}

# Checks of the flow through placement
layout_lane() {
  step layout "flow through placement"           make --no-print-directory place
  step layout "equivalence of the placed netlist" make --no-print-directory equiv
  step layout "early sign-off on the placed layout" make --no-print-directory ci-early
  step layout "floorplan and scan targets"       make --no-print-directory check-targets
  step layout "target check fails on bad inputs" make --no-print-directory check-targets-selftest
}

# The 1 GHz grade through placement, in its own build folder
grade_lane() {
  step grade "1 GHz sign-off lock and design"             make --no-print-directory ci-signoff-grade
  step grade "1 GHz flow through placement"               make --no-print-directory GRADE=1ghz place
  step grade "1 GHz equivalence of the placed netlist"    make --no-print-directory GRADE=1ghz equiv
  step grade "1 GHz early sign-off on the placed layout"  make --no-print-directory GRADE=1ghz ci-early
  step grade "1 GHz floorplan and scan targets"           make --no-print-directory GRADE=1ghz check-targets
}

# The three lanes share no file and run side by side
rtl_lane &
layout_lane &
grade_lane &
wait

for lane in rtl layout grade; do
  echo "=== $lane"
  cat "build/ci/$lane.result"
done
failed=$(cat build/ci/*.result | grep -c '^FAIL' || true)
passed=$(cat build/ci/*.result | grep -c '^pass' || true)
if [ "$failed" -ne 0 ]; then
  for lane in rtl layout grade; do
    grep -q '^FAIL' "build/ci/$lane.result" && { echo "=== $lane log, last lines"; tail -40 "build/ci/$lane.log"; }
  done
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 15 ]
