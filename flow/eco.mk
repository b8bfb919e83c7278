# Functional ECO on the released routed database that make finish rebuilds
# The ECO named by ECO_NAME is held in eco/$(ECO_NAME)/ (see eco/README.rst), and eco-rtl
# applies its patches to copies of the RTL, model and bench under build/$(ECO_NAME)/src.
ECO_NAME ?=
ECO_GOALS := eco-rtl eco-synth eco-patch eco eco-picture eco-spare-cells eco-mutants equiv-eco equiv-eco-synth equiv-eco-final

# Name check, only when an ECO target is asked for
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_NAME)),)
$(error ECO_NAME is not set: name the ECO held in eco/<name>/, for example make eco ECO_NAME=eco2)
endif
ifneq ($(words $(ECO_NAME)),1)
$(error ECO_NAME must be one word, not "$(ECO_NAME)")
endif
ifeq ($(wildcard eco/$(ECO_NAME)/),)
$(error there is no folder eco/$(ECO_NAME)/ for ECO_NAME=$(ECO_NAME))
endif
ifeq ($(wildcard eco/$(ECO_NAME)/design.json),)
$(error eco/$(ECO_NAME)/ has no design.json)
endif
endif

# An ECO's own settings: options of its patch, and whether it is made from spare cells alone
-include eco/$(ECO_NAME)/settings.mk
ECO_PATCH_OPTIONS ?=
ECO_METAL_ONLY ?= 0
ECO_SPARE_BAR ?=
# Rounds of timing repair with free spares as buffers after the patch is routed (flow/eco_repair.tcl)
ECO_REPAIR_ROUNDS ?= 0
ECO_REPAIR_SLACK ?= 0
ECO_REPAIR_SLEW ?= 260
ECO_REPAIR_SLEW_LIMIT ?= 300
ECO_REPAIR_NEAR ?= 10
ECO_REPAIR_REACH ?= 25
ECO_REPAIR_TRIES ?= 60
ECO_REPAIR_GAIN ?= 5
# Hold slack in ps that ends under it are raised to with spares as delays (0 leaves hold alone)
ECO_HOLD_MARGIN ?= 0
ECO_HOLD_REACH ?= $(ECO_REPAIR_REACH)
ECO_HOLD_ENDS ?=

ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DESIGN := eco/$(ECO_NAME)/design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/spv_slice.v
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_SPARE_DIR := $(ECO_DIR)/spares
ECO_SPARE_KINDS := $(shell sed -n '/^export SPARE_GROUP/,/[^\\]$$/p' flow/config.mk | tr -d '\\' \
	| tr ' ' '\n' | grep '_ASAP7_75t_' | grep -v '^DFF')
# The spare flop kind: a scan flop takes the chain on its own pins, a plain one a mux of spares
ECO_SPARE_FLOP := $(firstword $(shell sed -n '/^export SPARE_GROUP/,/[^\\]$$/p' flow/config.mk | tr -d '\\' \
	| tr ' ' '\n' | grep -E '^(SDF|DFF)'))
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_RESULTS := $(ECO_PNR_DIR)/results/asap7/spv_slice/$(ECO_NAME)
ECO_REPORTS := $(ECO_PNR_DIR)/reports/asap7/spv_slice/$(ECO_NAME)
ECO_THREADS ?= 8

ECO_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_VTS := LVT RVT SLVT
ECO_SLOW_LIBS = $(foreach vt,$(ECO_VTS),$(wildcard $(ECO_KIT_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(abspath $(VIEW_LIBS))
ECO_FAST_LIBS = $(foreach vt,$(ECO_VTS),$(wildcard $(ECO_KIT_LIBS)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)) $(abspath $(VIEW_LIBS))
ECO_FILL_CELLS := $(foreach tag,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(tag)))

.PHONY: eco-rtl eco-synth eco-patch eco eco-picture

# Patched copies of the RTL, the model and the bench
eco-rtl: $(ECO_DIR)/src.stamp

$(ECO_DIR)/src.stamp: $(ECO_PATCHES) $(ECO_DESIGN) $(RTL_FILES) $(wildcard model/* tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch --quiet --directory=$(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	touch $@

# The changed RTL, synthesized as the release was. The patched RTL's digest changes only with
# its content, so a new model or bench patch does not start the ECO again.
eco-synth: $(ECO_DIR)/synth.stamp

$(ECO_DIR)/rtl.sha256: $(ECO_DIR)/src.stamp
	sha256sum $(ECO_RTL_FILES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/synth.stamp: $(ECO_DIR)/rtl.sha256 constraints/func.sdc tools/synth.tcl $(VIEW_LIBS)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
	touch $@

# The patch: the registers whose next state changed, and the gates to copy for them
eco-patch: $(ECO_PATCH_DIR)/patch.tcl

$(ECO_PATCH_DIR)/patch.tcl: $(ECO_DIR)/synth.stamp $(PNR_RESULTS)/6_final.v $(PNR_RESULTS)/6_final.def $(ROUTED_CHAIN_ORDER) \
  scripts/eco_patch.py scripts/netlist_sim.py $(wildcard eco/$(ECO_NAME)/settings.mk)
	ECO_NAME=$(ECO_NAME) PYTHONHASHSEED=0 python3 scripts/eco_patch.py --old $(PNR_RESULTS)/6_final.v --new $(ECO_SYNTH_NETLIST) \
		--def-file $(PNR_RESULTS)/6_final.def --chain-order $(ROUTED_CHAIN_ORDER) \
		--liberty '$(ECO_KIT_LIBS)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*' --out $(ECO_PATCH_DIR) $(ECO_PATCH_OPTIONS) \
		> $(ECO_PATCH_DIR).log 2>&1 || { tail -5 $(ECO_PATCH_DIR).log; exit 1; }
	cat $(ECO_PATCH_DIR).log

# The ECO stage on the released database, then the flow's final report and GDS for it
eco: $(ECO_RESULTS)/6_final.gds eco-picture

ifeq ($(ECO_METAL_ONLY),1)
# Metal-only: the patch's logic is mapped onto the spare kinds, each mapped cell takes a free
# spare near its connections, and only the router works on the layout.
ECO_SPARE_LIBERTY := '$(ECO_KIT_LIBS)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*'

$(ECO_SPARE_DIR)/patch_logic.v: $(ECO_PATCH_DIR)/patch.tcl scripts/eco_spares.py eco/$(ECO_NAME)/settings.mk
	mkdir -p $(ECO_SPARE_DIR)
	PYTHONHASHSEED=0 python3 scripts/eco_spares.py logic --patch $(ECO_PATCH_DIR)/patch.json --liberty $(ECO_SPARE_LIBERTY) \
		--name $(ECO_NAME) --out $(ECO_SPARE_DIR) --spare-kinds $(ECO_SPARE_KINDS) --bar $(ECO_SPARE_BAR)

# Slow-corner arrivals of the start layout's nets that the patch reads, for the assignment
$(ECO_SPARE_DIR)/arrivals.tsv: $(ECO_SPARE_DIR)/patch_logic.v $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.spef \
  flow/eco_arrivals.tcl $(VIEW_LIBS)
	ECO_BASE_ODB=$(PNR_RESULTS)/6_final.odb ECO_SDC=$(PNR_RESULTS)/6_final.sdc ECO_BASE_SPEF=$(PNR_RESULTS)/6_final.spef \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_NETS=$(ECO_SPARE_DIR)/old_nets.txt ECO_ARRIVALS=$@ \
		$(OPENROAD_EXE) -no_splash -threads $(ECO_THREADS) -exit flow/eco_arrivals.tcl > $(ECO_SPARE_DIR)/arrivals.log 2>&1 \
		|| { tail -5 $(ECO_SPARE_DIR)/arrivals.log; exit 1; }

$(ECO_SPARE_DIR)/spare_patch.tcl: $(ECO_SPARE_DIR)/patch_mapped.v $(ECO_SPARE_DIR)/arrivals.tsv $(ROUTED_CHAIN_ORDER) \
  $(PNR_RESULTS)/6_final.v $(PNR_RESULTS)/6_final.def
	PYTHONHASHSEED=0 python3 scripts/eco_spares.py assign --patch $(ECO_PATCH_DIR)/patch.json --liberty $(ECO_SPARE_LIBERTY) \
		--name $(ECO_NAME) --out $(ECO_SPARE_DIR) --mapped $(ECO_SPARE_DIR)/patch_mapped.v \
		--arrivals $(ECO_SPARE_DIR)/arrivals.tsv \
		--netlist $(PNR_RESULTS)/6_final.v --def-file $(PNR_RESULTS)/6_final.def \
		--chain-order $(ROUTED_CHAIN_ORDER) --flop $(ECO_SPARE_FLOP) > $(ECO_SPARE_DIR)/assign.log 2>&1 \
		|| { tail -5 $(ECO_SPARE_DIR)/assign.log; exit 1; }
	cat $(ECO_SPARE_DIR)/assign.log

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SPARE_DIR)/spare_patch.tcl $(PNR_RESULTS)/6_final.odb flow/eco_spares.tcl \
  flow/eco_repair.tcl $(VIEW_LIBS) $(wildcard eco/$(ECO_NAME)/settings.mk)
	rm -rf $(ECO_PNR_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_PNR_DIR)/logs/asap7/spv_slice/$(ECO_NAME)
	GRT_ADJUST_M2=0.35 GRT_ADJUST_M3=0.25 GRT_ADJUST_UPPER=0.15 ECO_NAME=$(ECO_NAME) \
	ECO_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) \
	ECO_REPAIR_SLACK=$(ECO_REPAIR_SLACK) ECO_REPAIR_SLEW=$(ECO_REPAIR_SLEW) ECO_REPAIR_SLEW_LIMIT=$(ECO_REPAIR_SLEW_LIMIT) ECO_REPAIR_NEAR=$(ECO_REPAIR_NEAR) \
	ECO_REPAIR_REACH=$(ECO_REPAIR_REACH) ECO_REPAIR_TRIES=$(ECO_REPAIR_TRIES) ECO_REPAIR_GAIN=$(ECO_REPAIR_GAIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_REACH=$(ECO_HOLD_REACH) ECO_HOLD_ENDS='$(ECO_HOLD_ENDS)' \
	ECO_BASE_ODB=$(PNR_RESULTS)/6_final.odb ECO_SDC=$(PNR_RESULTS)/6_final.sdc \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" \
	ECO_PATCH_TCL=$(ECO_SPARE_DIR)/spare_patch.tcl ECO_OUT=$(ECO_RESULTS) ECO_START_DEF=$(PNR_RESULTS)/6_final.def \
		$(OPENROAD_EXE) -no_splash -threads $(ECO_THREADS) -exit flow/eco_spares.tcl \
		> $(ECO_PNR_DIR)/logs/asap7/spv_slice/$(ECO_NAME)/6_0_eco.log 2>&1 \
		|| { tail -20 $(ECO_PNR_DIR)/logs/asap7/spv_slice/$(ECO_NAME)/6_0_eco.log; exit 1; }
	cp $(ECO_SPARE_DIR)/scan_chains.tsv $(ECO_PNR_DIR)/scan_chains.tsv
	cp $(ECO_RESULTS)/frozen.toml $(ECO_PNR_DIR)/frozen.toml
	cp $(PNR_DIR)/power_sources.toml $(PNR_DIR)/spv_slice.bumps $(ECO_PNR_DIR)/
else
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH_DIR)/patch.tcl $(PNR_RESULTS)/6_final.odb flow/eco.tcl $(VIEW_LIBS)
	rm -rf $(ECO_PNR_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_PNR_DIR)/logs/asap7/spv_slice/$(ECO_NAME)
	GRT_ADJUST_M2=0.35 GRT_ADJUST_M3=0.25 GRT_ADJUST_UPPER=0.15 ECO_NAME=$(ECO_NAME) \
	ECO_BASE_ODB=$(PNR_RESULTS)/6_final.odb ECO_SDC=$(PNR_RESULTS)/6_final.sdc \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	ECO_PATCH_TCL=$(ECO_PATCH_DIR)/patch.tcl ECO_OUT=$(ECO_RESULTS) ECO_START_DEF=$(PNR_RESULTS)/6_final.def \
		$(OPENROAD_EXE) -no_splash -threads $(ECO_THREADS) -exit flow/eco.tcl \
		> $(ECO_PNR_DIR)/logs/asap7/spv_slice/$(ECO_NAME)/6_0_eco.log 2>&1 \
		|| { tail -20 $(ECO_PNR_DIR)/logs/asap7/spv_slice/$(ECO_NAME)/6_0_eco.log; exit 1; }
	cp $(ECO_PATCH_DIR)/scan_chains.tsv $(ECO_PNR_DIR)/scan_chains.tsv
	cp $(ECO_RESULTS)/frozen.toml $(ECO_PNR_DIR)/frozen.toml
	cp $(PNR_DIR)/power_sources.toml $(PNR_DIR)/spv_slice.bumps $(ECO_PNR_DIR)/
endif

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_PNR_DIR) FLOW_VARIANT=$(ECO_NAME) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ECO_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_SYNTH_NETLIST)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef \
  $(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds
	@:

# The spare cells of the ECO layout: those the ECO took and those still free
.PHONY: eco-spare-cells
eco-spare-cells: $(ECO_REPORTS)/spare_cells.tsv

$(ECO_REPORTS)/spare_cells.tsv: $(ECO_RESULTS)/6_final.def scripts/spare_cells.py
	mkdir -p $(@D)
	python3 scripts/spare_cells.py $< --out $@ \
		--expect $$(( $(SPARE_CELLS_EXPECTED) - $$(grep -c . $(ECO_RESULTS)/eco_cells.txt) ))

# Picture of the touched area, the new cells in red
ECO_PICTURE_LEFS = $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

eco-picture: $(ECO_REPORTS)/eco_area.png

$(ECO_REPORTS)/eco_area.png: $(ECO_RESULTS)/6_final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py $< $(ECO_RESULTS)/eco_cells.txt $@ --lef $(ECO_PICTURE_LEFS)

# Mutants of the new logic: each must fail some run of the patched bench. The runs of
# design.json are joined by ECO_EXTRA_RUNS, a shell word for each plusargs entry, which by
# default holds the lines of eco/$(ECO_NAME)/runs.txt.
ECO_RUNS_FILE := eco/$(ECO_NAME)/runs.txt
ECO_EXTRA_RUNS ?= $(if $(wildcard $(ECO_RUNS_FILE)),$(shell sed -e '/^\s*\#/d' -e '/^\s*$$/d' -e 's/^\s*//' -e 's/\s*$$//' -e "s/.*/'&'/" $(ECO_RUNS_FILE)))
ECO_MUTANT_OPTIONS ?= --jobs 2 --build-threads 2
.PHONY: eco-mutants
eco-mutants: eco-rtl
	python3 scripts/eco_mutants.py --design $(ECO_DESIGN) --source $(ECO_SRC) \
		--mutants eco/$(ECO_NAME)/mutants.txt --out $(ECO_DIR)/mutants $(ECO_MUTANT_OPTIONS) \
		--add-runs $(ECO_EXTRA_RUNS)

include tools/eco.mk
