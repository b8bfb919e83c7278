#!/usr/bin/env bash
# Checks of every landing: locked limits, testbench, coverage and mutants, the lane-rate model,
# the mutants of the 1.75 GHz changes, the flow at full size through detailed routing, early sign-off and the floorplan check on the
# placed design, routed slack and router violations against the pending list, and equivalence
# with the RTL.
set -euo pipefail
cd "$(dirname "$0")/.."

config=signoff/spv_slice.toml
results=build/pnr/results/asap7/spv_slice/base
reports=build/pnr/reports/asap7/spv_slice/base
logs=build/pnr/logs/asap7/spv_slice/base
step() { echo; echo "== $*"; }

step "locked limits"
signoff lock

# The mutants of the 1.75 GHz changes take the longest, so they run beside every step below
step "mutants of the logic changed for 1.75 GHz, in the background"
make --no-print-directory grade-mutants > build/grade_mutants.log 2>&1 &
mutants=$!

step "macro views"
make --no-print-directory test-views

step "abstract comparison"
make --no-print-directory test-abstract

step "cell area report on a small DEF"
make --no-print-directory test-cell-areas

step "design, the benches, coverage and mutants"
signoff run "$config" --only lock,design,bench,coverage,mutants

step "units' bench of the register enables"
make --no-print-directory power-bench

step "lane-rate model against the workload run"
measured=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["bench_lane_pair_rate"])' \
  build/signoff/spv_slice/report.json)
python3 model/lane_rate.py --check "$measured" --tolerance 2

step "synthesis"
make --no-print-directory synth

step "layout through detailed routing"
make --no-print-directory finish place-timing layout-picture-routed

step "floorplan and scan targets on the placed design"
make --no-print-directory check-floorplan

step "early sign-off on the placed design"
make --no-print-directory early

step "routed slack and router violations against the pending list"
python3 scripts/flow_status.py --timing "$reports/6_final_timing.rpt" \
  --route-log "$logs/5_2_route.log" --pending signoff/pending

step "equivalence: RTL to synthesized netlist to routed netlist"
make --no-print-directory equiv

step "mutants of the logic changed for 1.75 GHz"
if wait "$mutants"; then
  tail -n 1 build/grade_mutants.log
else
  tail -n 40 build/grade_mutants.log
  exit 1
fi

echo
echo "CI PASS"
