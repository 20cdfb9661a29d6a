#!/usr/bin/env bash
# CI step runner

set -u
cd "$(dirname "$0")/.."

# The ECO stage and the checks that read its layout (the SRAM placement check and the ECO netlist's
# equivalence proof) run in make signoff only, since the ECO's rounds take about 10 minutes. The ECO
# checks that read only the base layout or a bad case stay here.
steps=(
  "tool-versions"
  "docs"
  "bench"
  "mutants"
  "four-state"
  "four-state-fails"
  "crossing-fanin"
  "crossing-fanin-fails"
  "cfg-reset-cut"
  "cfg-reset-cut-fails"
  "place"
  "check-floorplan"
  "check-floorplan-fails"
  "early"
  "final"
  "route-check"
  "route-check-fails"
  "lef-compare-fails"
  "equiv"
  "scan-check"
  "scan-check-fails"
  "clock-report"
  "clock-report-fails"
  "eco-frozen-fails"
  "eco-budget"
  "eco-budget-fails"
  "sram-placement-check-fails"
)

passed=0
failed=0
failed_names=()
mkdir -p build/ci

# Run each step and keep going after a failure
for step in "${steps[@]}"; do
  echo "ci: step $step started $(date +%H:%M:%S)"
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $step passed"
  else
    failed=$((failed + 1))
    failed_names+=("$step")
    echo "ci: step $step FAILED, last lines of its log:"
    tail -25 "build/ci/$step.log"
  fi
  tail -4 "build/ci/$step.log" | sed "s/^/ci:   $step: /"
done

# Report the totals
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failed_names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
