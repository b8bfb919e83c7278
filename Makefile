# spv_slice: synthesis, layout, hand-off views, checks and sign-off
.DEFAULT_GOAL := all
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/spv_slice.toml

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk

.PHONY: all lint views test-views test-abstract bench early equiv ci signoff own-checks own-checks-eco clean

all: place layout-picture

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
		--top-module spv_slice $(RTL_FILES) tb/macros/*.sv tb/cells/*.sv

# Macro timing views without the kit's power tables
views: $(VIEW_LIBS)

$(VIEWS_DIR)/%.lib: flow/macro_views.py
	python3 flow/macro_views.py --out $(VIEWS_DIR) $*

test-views: $(VIEW_LIBS)
	python3 tests/test_macro_views.py

# The abstract comparison on its own small LEF pairs
test-abstract:
	python3 tests/test_compare_abstract.py

# Testbench, coverage and mutants on the RTL
bench:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Constraints and taps on the placed design, in every mode
early: $(PNR_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_place.def

# Equivalence of the layout's last netlist with the RTL
equiv: equiv-synth equiv-final

# The units' bench of the register enables added for power, each run on its own
POWER_BENCH_DIR := build/power_bench
POWER_BENCH_RUNS := counters bank_merge bank_merge_slots bank_scrub bank_interlock ingest_restart sequencer_guard sequencer_order \
	lane_geometry crossbar_idle
.PHONY: power-bench
power-bench:
	rm -rf $(POWER_BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module power_tb -j 4 \
		--Mdir $(POWER_BENCH_DIR) -o power_tb $(RTL_FILES) tb/macros/*.sv tb/cells/*.sv tb/power_tb.sv \
		> $(POWER_BENCH_DIR).log 2>&1 || { tail -20 $(POWER_BENCH_DIR).log; exit 1; }
	status=0; \
	for run in $(POWER_BENCH_RUNS); do \
		$(POWER_BENCH_DIR)/power_tb +test=$$run > $(POWER_BENCH_DIR)/$$run.log 2>&1; \
		if grep -q '^BENCH PASS' $(POWER_BENCH_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(POWER_BENCH_DIR)/$$run.log; then \
			echo "power-bench: $$run passed"; \
		else \
			echo "power-bench: $$run FAILED ($(POWER_BENCH_DIR)/$$run.log)"; status=1; \
		fi; \
	done; \
	exit $$status

# Mutants of the register enables added for power: each must fail some run of the released
# bench, the close runs or the units' bench in tests/power_bench.toml (about 40 minutes)
POWER_MUTANT_DIR := build/power_mutants
POWER_MUTANT_OPTIONS ?= --jobs 3 --build-threads 2
.PHONY: power-mutants
power-mutants:
	rm -rf $(POWER_MUTANT_DIR)
	mkdir -p $(POWER_MUTANT_DIR)/src
	cp -r rtl model tb $(POWER_MUTANT_DIR)/src/
	python3 scripts/eco_mutants.py --design design.json --source $(POWER_MUTANT_DIR)/src \
		--config $(SIGNOFF_CONFIG) --config tests/power_bench.toml --mutants tests/power_mutants.txt \
		--out $(POWER_MUTANT_DIR)/mutants \
		$(POWER_MUTANT_OPTIONS)

# Mutants of the logic changed for 1.75 GHz: each must fail some run of the slice bench, the
# close runs, the tick-order runs or the units' bench
GRADE_MUTANT_DIR := build/grade_mutants
# The units' bench builds and runs in seconds, so it is tried first
GRADE_MUTANT_OPTIONS ?= --jobs 4 --build-threads 2 --design-bench-last
.PHONY: grade-mutants
grade-mutants:
	rm -rf $(GRADE_MUTANT_DIR)
	mkdir -p $(GRADE_MUTANT_DIR)/src
	cp -r rtl model tb $(GRADE_MUTANT_DIR)/src/
	python3 scripts/eco_mutants.py --design design.json --source $(GRADE_MUTANT_DIR)/src \
		--config $(SIGNOFF_CONFIG) --config tests/power_bench.toml --mutants tests/grade_mutants.txt \
		--out $(GRADE_MUTANT_DIR)/mutants \
		$(GRADE_MUTANT_OPTIONS)

# What CI runs on every landing
ci:
	scripts/ci.sh

# Full sign-off from a clean build: the layout, the sign-off and the project's own checks. Both
# always run, and the target fails at the end if either failed.
SIGNOFF_ARGS ?=

signoff: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	scripts/signoff_checks.sh || status=1; \
	exit $$status

# ECO 3 was made on release 4.0's layout and RTL, which this tree no longer builds. Its stages,
# configuration and checks stay for reference and run at the commit that the README names.
RELEASE_ECO := eco3
ECO_SIGNOFF_CONFIG := signoff/spv_slice_$(RELEASE_ECO).toml
ECO_CHECK_VARS = CHECK_DIR=build/$(RELEASE_ECO)/checks CHECK_KEY_SUFFIX=_$(RELEASE_ECO) \
	CHECK_RESULTS=build/$(RELEASE_ECO)/pnr/results/asap7/spv_slice/$(RELEASE_ECO) \
	CHECK_CHAIN_ORDER=build/$(RELEASE_ECO)/pnr/scan_chains.tsv \
	CHECK_SIGNOFF_REPORT=build/signoff/spv_slice_$(RELEASE_ECO)/report.json \
	CHECK_RTL="$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/$(RELEASE_ECO)/design.json"))["files"]))')"

own-checks:
	scripts/signoff_checks.sh

own-checks-eco:
	$(MAKE) --no-print-directory eco ECO_NAME=$(RELEASE_ECO)
	env $(ECO_CHECK_VARS) scripts/signoff_checks.sh

# Static IR drop at 1.25 times the workload power, outside CI
# Each cell takes its power from the sign-off's table and each macro its specified power, all
# scaled, and the grid is fed at the bump map's points alone. The analysis runs in OpenROAD, as
# the sign-off's IR check does, because the router's own solver gave 12% less drop on VDD from
# the same inputs. The inputs are tested in the recipe, since make would run the layout for a
# missing DEF.
IR_DEF ?= $(PNR_RESULTS)/6_final.def
IR_POWER ?= build/signoff/spv_slice/power/instances.tsv
IR_SOURCES ?= $(PNR_DIR)/power_sources.toml
IR_MACRO_POWER ?= signoff/spv_slice.limits.toml
IR_OUT ?= build/ir_report
IR_SCALE ?= 1.25
IR_SUPPLY ?= 0.7
IR_LIMIT_PCT ?= 3
IR_SOLVER ?= openroad
IR_THREADS ?= 4

.PHONY: ir-report
ir-report:
	@for input in $(IR_DEF) $(IR_POWER) $(IR_SOURCES) $(IR_MACRO_POWER); do \
		test -s $$input || { echo "ir-report: FAIL, no input $$input"; exit 1; }; \
	done
	rm -rf $(IR_OUT)
	mkdir -p $(IR_OUT)
	python3 scripts/ir_loads.py --power $(IR_POWER) --sources $(IR_SOURCES) --macro-power $(IR_MACRO_POWER) \
		--scale $(IR_SCALE) --supply $(IR_SUPPLY) --out $(IR_OUT) > $(IR_OUT)/loads.log
	FLOW_HOME=$(FLOW_HOME) IR_DEF=$(IR_DEF) IR_OUT=$(IR_OUT) IR_SUPPLY=$(IR_SUPPLY) \
		$(IR_SOLVER) -no_splash -threads $(IR_THREADS) -exit flow/ir_report.tcl > $(IR_OUT)/analysis.log 2>&1 \
		|| { tail -5 $(IR_OUT)/analysis.log; echo "ir-report: FAIL, the analysis stopped"; exit 1; }
	python3 scripts/ir_drop_report.py --out $(IR_OUT) --supply $(IR_SUPPLY) --scale $(IR_SCALE) \
		--limit-pct $(IR_LIMIT_PCT) --inputs layout=$(IR_DEF) power=$(IR_POWER) sources=$(IR_SOURCES)

clean:
	rm -rf build/synth build/views build/pnr build/checks build/signoff
