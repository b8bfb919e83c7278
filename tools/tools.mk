# Tool commands and their options, included by the Makefile

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VIEWS_DIR ?= build/views
VIEW_LIBS := $(VIEWS_DIR)/fakeram_256x64.lib $(VIEWS_DIR)/fakeram7_128x64.lib

# Synthesis: gatesyn
SYNTH := gatesyn
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/spv_slice.v
SYNTH_THREADS ?= 4
SYNTH_VT ?= LVT RVT SLVT
SYNTH_EFFORT ?= high
SYNTH_CLOCK_GATING ?= 1
SYNTH_GATE_CELL ?= ICGx3_ASAP7_75t_R
SYNTH_GATE_MAX_BITS ?= 24
SYNTH_ENV = SYNTH_DIR=$(SYNTH_DIR) VIEWS_DIR=$(VIEWS_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
	SYNTH_GATE_CELL=$(SYNTH_GATE_CELL) SYNTH_GATE_MAX_BITS=$(SYNTH_GATE_MAX_BITS)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/clock_gate_test_enable.py $(VIEW_LIBS)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/reference $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) $(SYNTH) tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log && false)
	python3 tools/clock_gate_test_enable.py < $(SYNTH_DIR)/spv_slice_gates.v > $@.tmp
	mv $@.tmp $@
	grep -E "^Note: \[(FLOW-040|PROOF-001)\]" $(SYNTH_DIR)/synth.log

# Place and route: the flow scripts of $(FLOW_HOME) on laypnr, which takes OpenROAD's commands.
# Layouts pass between laypnr and OpenROAD as DEF, since OpenROAD can't read laypnr's database.
OPENROAD_EXE := $(shell command -v laypnr)
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The port budgets count
# from the mean arrival, so the port registers must stay close to it. At 30 ps it reserved 56 ps
# for routing and built 12 levels with three loads a buffer; 66 ps is the limit that it names as
# leaving room. -load_ratio 1.0 aims the leaves at the slew limit instead of 0.6 of it.
export CTS_TOOL_ARGS := -max_skew 66 -load_ratio 1.0
# Repair settings, stored in the design by the placement and tree repair hooks
export REPAIR_SETTINGS_TCL := $(CURDIR)/tools/repair.tcl

# Simulation: Poppy, four-state, or as Verilator with its own build folder
SIM := poppy sim --threads 4
SIM_VERILATE := poppy verilate

# Equivalence: eqcheck, which refuses inputs reached through a link or lying in its own
# folder, so each job runs in the real folder with its inputs copied one level below.
EQUIV := eqcheck
EQUIV_LIBERTY = $(foreach vt,$(SYNTH_VT),$(wildcard \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_2*.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_2*.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_2*.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_2*.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_2*.lib)) \
	$(abspath $(VIEW_LIBS))
comma := ,
space := $() $()
EQUIV_LIBERTY_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(EQUIV_LIBERTY)),'$(lib)'))

# Each job runs in the real folder $(1). Scan is compared with scan_en held at 0, and test_mode
# is left free, so that a capture in test mode must match the RTL too.
define equiv_run
	cd "$$(readlink -f $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E "Verdict" run.log; exit $$status
endef

# Synthesized netlist against the RTL, guided by the synthesis stages
EQUIV_SYNTH_DIR := $(SYNTH_DIR)/equiv

.PHONY: equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_SYNTH_DIR)
	mkdir -p $(EQUIV_SYNTH_DIR)/in
	cp $(SYNTH_NETLIST) $(EQUIV_SYNTH_DIR)/in/netlist.v
	cp $(SYNTH_DIR)/reference/spv_slice.v $(EQUIV_SYNTH_DIR)/in/reference.v
	cp $(SYNTH_DIR)/reference/spv_slice.v.boxes $(EQUIV_SYNTH_DIR)/in/reference.v.boxes
	cp -r $(SYNTH_DIR)/hints $(EQUIV_SYNTH_DIR)/in/hints
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@HINTS@|'in/hints'|" tools/equiv.yaml > $(EQUIV_SYNTH_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_SYNTH_DIR))

# The layout's last netlist against the RTL, in two steps: the synthesized netlist against the
# RTL, then the layout's netlist against the synthesized one, whose registers it keeps by name.
# The scan outputs, which the RTL ties low, are taken off both netlists.
EQUIV_FINAL_NETLIST ?= build/pnr/results/asap7/spv_slice/base/6_final.v
EQUIV_FINAL_DIR := $(SYNTH_DIR)/equiv_final

.PHONY: equiv-final
equiv-final: equiv-synth $(EQUIV_FINAL_NETLIST)
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	python3 tools/netlist_port_to_wire.py scan_out < $(SYNTH_NETLIST) > $(EQUIV_FINAL_DIR)/in/golden.v
	python3 tools/netlist_port_to_wire.py scan_out < $(EQUIV_FINAL_NETLIST) > $(EQUIV_FINAL_DIR)/in/netlist.v
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" tools/equiv_netlists.yaml > $(EQUIV_FINAL_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_FINAL_DIR))

# The ECO named by ECO_NAME: its synthesized netlist against its patched RTL, then its routed
# netlist against that netlist. The scan outputs are taken off both, as for the release.
EQUIV_ECO_SYNTH_DIR = $(ECO_SYNTH_DIR)/equiv
EQUIV_ECO_FINAL_DIR = $(ECO_SYNTH_DIR)/equiv_final

.PHONY: equiv-eco equiv-eco-synth equiv-eco-final
equiv-eco: equiv-eco-synth equiv-eco-final

equiv-eco-synth: eco-synth
	rm -rf $(EQUIV_ECO_SYNTH_DIR)
	mkdir -p $(EQUIV_ECO_SYNTH_DIR)/in
	cp $(ECO_SYNTH_NETLIST) $(EQUIV_ECO_SYNTH_DIR)/in/netlist.v
	cp $(ECO_SYNTH_DIR)/reference/spv_slice.v $(EQUIV_ECO_SYNTH_DIR)/in/reference.v
	cp $(ECO_SYNTH_DIR)/reference/spv_slice.v.boxes $(EQUIV_ECO_SYNTH_DIR)/in/reference.v.boxes
	cp -r $(ECO_SYNTH_DIR)/hints $(EQUIV_ECO_SYNTH_DIR)/in/hints
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@HINTS@|'in/hints'|" tools/equiv.yaml > $(EQUIV_ECO_SYNTH_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_ECO_SYNTH_DIR))

equiv-eco-final: eco-synth eco
	rm -rf $(EQUIV_ECO_FINAL_DIR)
	mkdir -p $(EQUIV_ECO_FINAL_DIR)/in
	python3 tools/netlist_port_to_wire.py scan_out < $(ECO_SYNTH_NETLIST) > $(EQUIV_ECO_FINAL_DIR)/in/golden.v
	python3 tools/netlist_port_to_wire.py scan_out < $(ECO_RESULTS)/6_final.v > $(EQUIV_ECO_FINAL_DIR)/in/netlist.v
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" tools/equiv_netlists.yaml > $(EQUIV_ECO_FINAL_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_ECO_FINAL_DIR))
