#!/usr/bin/env bash
# Checks of every landing: locked limits, testbench, coverage and mutants, the lane-rate model,
# the flow at full size through detailed routing, early sign-off and the floorplan check on the
# placed design, routed slack and router violations against the pending list, and equivalence
# with the RTL. Then the same for ECO 1 on the routed database: its testbench, coverage and
# mutants on the patched RTL, the ECO stage, its routed slack and router violations, and its
# equivalence with the patched RTL.
set -euo pipefail
cd "$(dirname "$0")/.."

config=signoff/spv_slice.toml
results=build/pnr/results/asap7/spv_slice/base
reports=build/pnr/reports/asap7/spv_slice/base
logs=build/pnr/logs/asap7/spv_slice/base
step() { echo; echo "== $*"; }

step "locked limits"
signoff lock

step "macro views"
make --no-print-directory test-views

step "design, testbench, coverage and mutants"
signoff run "$config" --only lock,design,bench,coverage,mutants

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

eco_config=signoff/spv_slice_eco1.toml
eco_reports=build/eco1/pnr/reports/asap7/spv_slice/eco1
eco_logs=build/eco1/pnr/logs/asap7/spv_slice/eco1

step "ECO 1: patched RTL, testbench, coverage and mutants"
make --no-print-directory eco-rtl
signoff run "$eco_config" --only lock,design,bench,coverage,mutants

step "ECO 1: the patch and the ECO stage on the routed database"
make --no-print-directory eco

step "ECO 1: routed slack and router violations against the pending list"
python3 scripts/flow_status.py --timing "$eco_reports/6_final_timing.rpt" \
  --route-log "$eco_logs/6_0_eco.log" --pending signoff/pending

step "ECO 1: equivalence: patched RTL to synthesized netlist to the ECO's routed netlist"
make --no-print-directory equiv-eco

echo
echo "CI PASS"
