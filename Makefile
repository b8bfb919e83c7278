# spv_slice: synthesis, layout, hand-off views, checks and sign-off
.DEFAULT_GOAL := all
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/spv_slice.toml

include tools/tools.mk
include flow/flow.mk

.PHONY: all lint views test-views bench early equiv ci signoff own-checks clean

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

# Testbench, coverage and mutants on the RTL
bench:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Constraints and taps on the placed design, in every mode
early: $(PNR_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_place.def

# Equivalence of the layout's last netlist with the RTL
equiv: equiv-synth equiv-final

# What CI runs on every landing
ci:
	scripts/ci.sh

# Full sign-off from a clean build, then the project's own checks. Both always run, and the
# target fails at the end if either failed.
signoff: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	scripts/signoff_checks.sh || status=1; \
	exit $$status

own-checks:
	scripts/signoff_checks.sh

clean:
	rm -rf build/synth build/views build/pnr build/checks build/signoff
