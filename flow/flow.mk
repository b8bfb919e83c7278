# Layout of spv_slice by the flow scripts of $(FLOW_HOME)
# The tool settings may name the place-and-route program, its threads, the netlist and the
# SRAM views; the stock ones serve too.
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= $(shell command -v openroad)
PNR_THREADS ?= 8
SYNTH_NETLIST ?= build/synth/spv_slice.v
VIEW_LIBS ?= build/views/fakeram_256x64.lib build/views/fakeram7_128x64.lib
LAYOUT_VIEWER ?= openroad

PNR_DIR := build/pnr
PNR_RESULTS := $(PNR_DIR)/results/asap7/spv_slice/base
PNR_REPORTS := $(PNR_DIR)/reports/asap7/spv_slice/base

# The flow's synthesis rules never settle on a netlist made elsewhere, so its outputs are
# written here and marked old (-o); config.mk ties the first stage to the netlist instead.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(PNR_DIR) \
	FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
	-o $(CURDIR)/$(PNR_RESULTS)/1_2_yosys.v \
	-o $(CURDIR)/$(PNR_RESULTS)/1_2_yosys.sdc

PNR_INPUTS := $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(VIEW_LIBS)

$(PNR_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(PNR_RESULTS)/1_2_yosys.sdc: constraints/func.sdc
	mkdir -p $(@D)
	cp $< $@

# Stages
.PHONY: floorplan place cts route finish
floorplan place cts route finish: $(PNR_INPUTS)
	$(PNR_MAKE) $@

# Placed design: DEF, picture, slow-corner timing and floorplan check
# The placement step writes the DEF, whose date changes only when that step runs again.
.PHONY: layout-picture place-timing check-floorplan
$(PNR_RESULTS)/3_place.def: place
	@:

layout-picture: $(PNR_REPORTS)/placed.png

$(PNR_REPORTS)/placed.png: $(PNR_RESULTS)/3_place.def flow/layout_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
		$(LAYOUT_VIEWER) -no_splash -exit flow/layout_picture.tcl > $(PNR_REPORTS)/placed_picture.log 2>&1

place-timing: $(PNR_REPORTS)/place_timing_slow.rpt

$(PNR_REPORTS)/place_timing_slow.rpt: $(PNR_RESULTS)/3_place.def flow/place_timing.tcl constraints/func.sdc
	mkdir -p $(@D)
	PLACED_DEF=$< TIMING_REPORT=$@ \
		$(OPENROAD_EXE) -no_splash -threads $(PNR_THREADS) -exit flow/place_timing.tcl > $(PNR_REPORTS)/place_timing.log 2>&1
	grep -E "^(worst slack|wns|tns)" $@

check-floorplan: $(PNR_RESULTS)/3_place.def
	CHECK_DEF=$< $(OPENROAD_EXE) -no_splash -exit scripts/check_floorplan.tcl
