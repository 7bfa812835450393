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
  step grade "1 GHz sign-off lock and design"             make --no-print-directory ci-signoff-1ghz
  step grade "1 GHz flow through placement"               make --no-print-directory GRADE=1ghz place
  step grade "1 GHz equivalence of the placed netlist"    make --no-print-directory GRADE=1ghz equiv
  step grade "1 GHz early sign-off on the placed layout"  make --no-print-directory GRADE=1ghz ci-early
  step grade "1 GHz floorplan and scan targets"           make --no-print-directory GRADE=1ghz check-targets
}

# wait_for LANE NAME returns once a step of another lane has its result,
# or after 10 minutes, so that a lane that stops early holds up no other
wait_for() {
  local waited=0
  until grep -Eqs "^(pass|FAIL) \([0-9]+ s\) $2\$" "build/ci/$1.result" || [ $waited -ge 600 ]; do
    sleep 5
    waited=$((waited + 5))
  done
}

# The compact derivative through placement, in its own build folder. Its
# flow waits until the other two flows have placed, because each takes 8
# threads and a third at once would overload the 15 cores.
compact_lane() {
  step compact "compact sign-off lock and design"            make --no-print-directory ci-signoff-compact
  wait_for layout "flow through placement"
  wait_for grade "1 GHz flow through placement"
  step compact "compact flow through placement"              make --no-print-directory GRADE=compact place
  step compact "compact early sign-off on the placed layout" make --no-print-directory GRADE=compact ci-early
  step compact "compact floorplan and scan targets"          make --no-print-directory GRADE=compact check-targets
}

# The lanes write no file in common and run side by side
lanes="rtl layout grade compact"
rtl_lane &
layout_lane &
grade_lane &
compact_lane &
wait

for lane in $lanes; do
  echo "=== $lane"
  cat "build/ci/$lane.result"
done
failed=$(cat build/ci/*.result | grep -c '^FAIL' || true)
passed=$(cat build/ci/*.result | grep -c '^pass' || true)
if [ "$failed" -ne 0 ]; then
  for lane in $lanes; do
    grep -q '^FAIL' "build/ci/$lane.result" && { echo "=== $lane log, last lines"; tail -40 "build/ci/$lane.log"; }
  done
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 18 ]
