# Layout of spv_slice by the flow scripts of $(FLOW_HOME)
# The tool settings may name the place-and-route program, its threads, the netlist and the
# SRAM views; the stock ones serve too.
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= $(shell command -v openroad)
PNR_THREADS ?= 8
SYNTH_NETLIST ?= build/synth/spv_slice.v
# A trial run may take a copy of the netlist, which then stays as it is.
PNR_NETLIST ?= $(SYNTH_NETLIST)
VIEW_LIBS ?= build/views/fakeram_256x64.lib build/views/fakeram7_128x64.lib
LAYOUT_VIEWER ?= openroad

PNR_DIR ?= build/pnr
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
	SYNTH_NETLIST_FILES=$(CURDIR)/$(PNR_NETLIST) \
	-o $(CURDIR)/$(PNR_RESULTS)/1_2_yosys.v \
	-o $(CURDIR)/$(PNR_RESULTS)/1_2_yosys.sdc

PNR_INPUTS := $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(VIEW_LIBS)

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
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

# Routed design: picture of the final layout
# The flow's finish step streams the GDS again on every call, so the views below go back to
# it only when its inputs have changed.
.PHONY: layout-picture-routed
$(PNR_RESULTS)/6_final.def: $(PNR_INPUTS)
	$(PNR_MAKE) finish

$(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.v $(PNR_RESULTS)/6_final.spef \
  $(PNR_RESULTS)/6_final.gds: $(PNR_RESULTS)/6_final.def
	@:

layout-picture-routed: $(PNR_REPORTS)/routed.png

$(PNR_REPORTS)/routed.png: $(PNR_RESULTS)/6_final.def flow/layout_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
		$(LAYOUT_VIEWER) -no_splash -exit flow/layout_picture.tcl > $(PNR_REPORTS)/routed_picture.log 2>&1

# Hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
# The timing models come from constraints without set_driving_cell, since the driver named
# there would otherwise be counted into every arc of the model.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(PNR_RESULTS)/6_final.odb \
	HANDOFF_SPEF=$(PNR_RESULTS)/6_final.spef HANDOFF_MACRO_LIBS="$(VIEW_LIBS)"

.PHONY: handoff
handoff: $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.v $(PNR_RESULTS)/6_final.spef \
  $(PNR_RESULTS)/6_final.gds flow/handoff_views.tcl constraints/func.sdc $(VIEW_LIBS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	cp $(PNR_RESULTS)/6_final.gds $(HANDOFF_DIR)/spv_slice.gds
	cp $(PNR_RESULTS)/6_final.v $(HANDOFF_DIR)/spv_slice.v
	cp $(PNR_RESULTS)/6_final.spef $(HANDOFF_DIR)/spv_slice.spef
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF_DIR)/logs/timing_model.sdc
	$(HANDOFF_ENV) HANDOFF_VIEW=abstract HANDOFF_CORNER=slow HANDOFF_SDC=constraints/func.sdc \
		$(OPENROAD_EXE) -no_splash -threads $(PNR_THREADS) -exit flow/handoff_views.tcl \
		> $(HANDOFF_DIR)/logs/abstract.log 2>&1
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_ENV) HANDOFF_VIEW=liberty HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/logs/timing_model.sdc \
			$(OPENROAD_EXE) -no_splash -threads $(PNR_THREADS) -exit flow/handoff_views.tcl \
			> $(HANDOFF_DIR)/logs/liberty_$$corner.log 2>&1 || exit 1; \
	done
	ls $(HANDOFF_DIR)
