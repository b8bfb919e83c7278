# Own sign-off checks of spv_slice, for the targets that the sign-off command does not measure.
# scripts/signoff_checks.sh runs them in order after the command.
CHECK_DIR ?= build/checks
CHECK_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECK_RESULTS ?= build/pnr/results/asap7/spv_slice/base
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CHECK_CHAIN_ORDER ?= build/pnr/scan_chains.tsv
# The placement steps after the stitch may reorder flops within the chains; an ECO's order is exact
CHECK_CHAIN_MATCH ?= stitched
CHECK_SIGNOFF_REPORT ?= build/signoff/spv_slice/report.json
CHECK_MACRO_LIBS ?= build/views/fakeram_256x64.lib build/views/fakeram7_128x64.lib
CHECK_MODES ?= func:constraints/func.sdc shift:constraints/shift.sdc
CHECK_THREADS ?= 4

CHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_RTL_CELLS ?= tb/cells/ICGx1_ASAP7_75t_R.sv
CHECK_MACRO_MODELS ?= tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv
CHECK_CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v
CHECK_CHAIN_ARGS := $(CHECK_DIR)/scan/chains.args
RUN_CHECK := scripts/run_check.sh

# Gate-level models of every threshold flavour, made from the kit's. Flop and latch outputs
# get 10 ps, because the netlist's clock tree is zero-delay and a deeper branch would
# otherwise see its neighbour's new value on the same edge.
$(CHECK_CELL_MODELS): scripts/cell_models.py scripts/checks.mk
	python3 scripts/cell_models.py $(CHECK_FLOW_HOME)/platforms/asap7/verilog/stdcell $@ --register-delay 0.01

# SLVT share of the final layout
.PHONY: check-slvt-share
check-slvt-share:
	@$(RUN_CHECK) slvt_share $(CHECK_DIR)/logs/slvt_share.log 300 $(CHECK_DEF) -- \
		python3 scripts/slvt_share.py $(CHECK_DEF) --limit-pct 32

# Scan chains traced through the final netlist, held to the layout's order file
.PHONY: check-scan-balance
check-scan-balance:
	@$(RUN_CHECK) scan_balance $(CHECK_DIR)/logs/scan_balance.log 300 $(CHECK_NETLIST) $(CHECK_CHAIN_ORDER) -- \
		python3 scripts/scan_chains.py $(CHECK_NETLIST) --$(CHECK_CHAIN_MATCH) $(CHECK_CHAIN_ORDER) --chains 8 \
		--balance-pct 10 --plusargs $(CHECK_CHAIN_ARGS)

# Clock skew, insertion delay and clock-path slew of the routed design
# The slew limit is the specification's 70 ps, which the tree is also built to.
CHECK_CLOCK_SLEW_PS ?= 70

.PHONY: check-clock-tree
check-clock-tree:
	@FLOW_HOME=$(CHECK_FLOW_HOME) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
		CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBS)" CHECK_THREADS=$(CHECK_THREADS) CHECK_CLOCK_SLEW_PS=$(CHECK_CLOCK_SLEW_PS) \
		$(RUN_CHECK) clock_tree $(CHECK_DIR)/logs/clock_tree.log 3600 $(CHECK_DEF) $(CHECK_SPEF) $(CHECK_MACRO_LIBS) -- \
		scripts/clock_tree.sh $(CHECK_DIR)/clock/clock_tree.rpt $(CHECK_MODES)

# IR drop at 1.25 times the workload power, from the sign-off command's figures
.PHONY: check-ir-margin
check-ir-margin:
	@$(RUN_CHECK) ir_margin $(CHECK_DIR)/logs/ir_margin.log 60 $(CHECK_SIGNOFF_REPORT) -- \
		python3 scripts/ir_margin.py $(CHECK_SIGNOFF_REPORT) --scale 1.25 --limit-pct 3.0

include tools/checks.mk

# Every check, with the summary and the open items
.PHONY: checks
checks:
	scripts/signoff_checks.sh

# Each check must fail on a planted fault
SELFTEST := $(CHECK_DIR)/selftest
SELFTEST_MAKE = $(MAKE) --no-print-directory -f scripts/checks.mk

# $(1): what is planted, $(2): text the failure must show, $(3): the command
define expect_failure
	@output=$$($(3) 2>&1); status=$$?; echo "$$output" | grep -E ": (PASS|FAIL)" | tail -n 1; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q "$(2)"; then \
		echo "$(1): caught" >> $(SELFTEST)/results.txt; \
	else \
		echo "$(1): missed" >> $(SELFTEST)/results.txt; \
	fi
endef

.PHONY: check-selftest
check-selftest: $(CHECK_CELL_MODELS)
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)/rtl $(SELFTEST)/scan
	: > $(SELFTEST)/results.txt

	sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/synth/spv_slice.v > $(SELFTEST)/slvt.v
	$(call expect_failure,SLVT cells in place of RVT,SLVT,$(SELFTEST_MAKE) check-slvt-share CHECK_DIR=$(SELFTEST) CHECK_DEF=$(SELFTEST)/slvt.v)

	sed -e '/assign scan_out = /d' rtl/spv_slice.sv > $(SELFTEST)/rtl/spv_slice.sv
	$(call expect_failure,scan_out left undriven,unknown of,$(SELFTEST_MAKE) check-reset-x-rtl CHECK_DIR=$(SELFTEST) \
		CHECK_RTL="$(filter-out rtl/spv_slice.sv,$(CHECK_RTL)) $(SELFTEST)/rtl/spv_slice.sv")

	sed -e "s/rd_out <= memory\[addr_in\];/rd_out <= memory[addr_in] | 64'h20;/" tb/macros/fakeram_256x64.sv \
		> $(SELFTEST)/fakeram_256x64.sv
	$(call expect_failure,read bit 5 stuck at 1 in the RTL,MBIST_FAIL 0x00ffff,$(SELFTEST_MAKE) check-mbist-rtl \
		CHECK_DIR=$(SELFTEST) CHECK_MACRO_MODELS="$(SELFTEST)/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv")
	$(call expect_failure,read bit 5 stuck at 1 in the netlist,MBIST_FAIL 0x00ffff,$(SELFTEST_MAKE) check-mbist-netlist \
		CHECK_DIR=$(SELFTEST) CHECK_MACRO_MODELS="$(SELFTEST)/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv")

	python3 scripts/scan_chains.py $(CHECK_NETLIST) --plusargs $(SELFTEST)/scan/chains.args
	perl -pe 's/(\sscan_out_buffer_0 \(\.A\()[^()]*\)/$${1}scan_in[0])/' $(CHECK_NETLIST) > $(SELFTEST)/bypassed.v
	! cmp -s $(CHECK_NETLIST) $(SELFTEST)/bypassed.v
	$(call expect_failure,chain 0 bypassed in the shift,lose or change,$(SELFTEST_MAKE) check-scan-shift \
		CHECK_DIR=$(SELFTEST) CHECK_NETLIST=$(SELFTEST)/bypassed.v)
	$(call expect_failure,chain 0 bypassed in the balance,chain 0,$(SELFTEST_MAKE) check-scan-balance \
		CHECK_DIR=$(SELFTEST)/balance CHECK_NETLIST=$(SELFTEST)/bypassed.v)
	awk -F'\t' -v OFS='\t' '$$1 == 0 && $$2 == 5 { $$1 = 1 } { print }' $(CHECK_CHAIN_ORDER) > $(SELFTEST)/moved.tsv
	$(call expect_failure,a flop stitched into another chain,chain 0,$(SELFTEST_MAKE) check-scan-balance \
		CHECK_DIR=$(SELFTEST)/moved CHECK_CHAIN_ORDER=$(SELFTEST)/moved.tsv)

	# a spare AND2 between two flops of a chain passes the chain only with both inputs on it
	printf '%s\n' 'module chain (scan_in, scan_out);' \
		'SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d0), .SE(se), .SI(scan_in[0]), .QN(q0));' \
		'AND2x2_ASAP7_75t_R spare_00_0_10 (.A(q0), .B(q0), .Y(b0));' \
		'SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d1), .SE(se), .SI(b0), .QN(q1));' \
		'assign scan_out[0] = q1;' 'endmodule' > $(SELFTEST)/spare_buffer.v
	python3 scripts/scan_chains.py $(SELFTEST)/spare_buffer.v --chains 1
	sed -e 's/\.B(q0)/.B(spare_00_0_low)/' $(SELFTEST)/spare_buffer.v > $(SELFTEST)/spare_tied.v
	$(call expect_failure,a chain's spare AND2 with one input on its tie,passes through AND2x2,python3 scripts/scan_chains.py \
		$(SELFTEST)/spare_tied.v --chains 1)

	printf '%s\n' '{"figures": {"ir_drop_pct": 2.5}, "checks": {"ir": {"items": [{"name": "drop/VDD", "text": "2.5 % (at most 2.4)"}]}}}' \
		> $(SELFTEST)/ir_over.json
	printf '%s\n' '{"figures": {}, "checks": {}}' > $(SELFTEST)/ir_missing.json
	$(call expect_failure,IR drop of 2.5% at the workload,x 1.25 = 3.125,$(SELFTEST_MAKE) check-ir-margin \
		CHECK_DIR=$(SELFTEST) CHECK_SIGNOFF_REPORT=$(SELFTEST)/ir_over.json)
	$(call expect_failure,no IR figure,no ir_drop_pct,$(SELFTEST_MAKE) check-ir-margin \
		CHECK_DIR=$(SELFTEST) CHECK_SIGNOFF_REPORT=$(SELFTEST)/ir_missing.json)

	$(call expect_failure,clock-path slew limit of 20 ps,pins over 20,CHECK_CORNERS=slow $(SELFTEST_MAKE) check-clock-tree \
		CHECK_DIR=$(SELFTEST) CHECK_MODES=func:constraints/func.sdc CHECK_CLOCK_SLEW_PS=20)

	@cat $(SELFTEST)/results.txt
	@if grep -q ": missed" $(SELFTEST)/results.txt; then \
		echo "check-selftest: FAIL, $$(grep -c ': missed' $(SELFTEST)/results.txt) planted faults not caught"; exit 1; \
	fi
	@echo "check-selftest: PASS, all $$(grep -c ': caught' $(SELFTEST)/results.txt) planted faults caught"
