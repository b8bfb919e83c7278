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
.PHONY: floorplan place cts grt route finish
floorplan place cts grt route finish: $(PNR_INPUTS)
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

# Setup paths by class (unit and kind of path), placed with ideal clocks and routed with the
# built tree and extracted parasitics: the worst slack and the endpoints below 0 and -50 ps
.PHONY: path-classes path-classes-routed
path-classes: $(PNR_REPORTS)/path_classes_placed.md
path-classes-routed: $(PNR_REPORTS)/path_classes_routed.md

$(PNR_REPORTS)/path_classes_placed.md: $(PNR_RESULTS)/3_place.def flow/path_classes.tcl scripts/path_classes.py constraints/func.sdc
	mkdir -p $(@D)
	PLACED_DEF=$< PATH_TABLE=$(@:.md=.tsv) \
		$(OPENROAD_EXE) -no_splash -threads $(PNR_THREADS) -exit flow/path_classes.tcl > $(@:.md=.log) 2>&1
	python3 scripts/path_classes.py $(@:.md=.tsv) --detail 30 > $@
	cat $@

$(PNR_REPORTS)/path_classes_routed.md: $(PNR_RESULTS)/6_final.def flow/path_classes.tcl scripts/path_classes.py constraints/func.sdc
	mkdir -p $(@D)
	PLACED_DEF=$< PATH_SPEF=$(PNR_RESULTS)/6_final.spef PATH_TABLE=$(@:.md=.tsv) \
		$(OPENROAD_EXE) -no_splash -threads $(PNR_THREADS) -exit flow/path_classes.tcl > $(@:.md=.log) 2>&1
	python3 scripts/path_classes.py $(@:.md=.tsv) --detail 30 > $@
	cat $@

# Cell area by class, placed and routed: each instance goes to one class by its name and master,
# and an instance that no rule takes fails the report. CELL_AREA_LAYOUT may name the results
# folder of another layout, which is then taken as it is.
CELL_AREA_LAYOUT ?= $(PNR_RESULTS)
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CELL_AREA_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF_DIR)/fakeram_256x64.lef $(KIT_LEF_DIR)/fakeram7_128x64.lef

.PHONY: cell-area cell-area-routed test-cell-areas
cell-area: $(PNR_REPORTS)/cell_area_placed.md
cell-area-routed: $(PNR_REPORTS)/cell_area_routed.md

$(PNR_REPORTS)/cell_area_placed.md: $(CELL_AREA_LAYOUT)/3_place.def scripts/cell_areas.py
	mkdir -p $(@D)
	python3 scripts/cell_areas.py $< $(CELL_AREA_LEFS:%=--lef %) --tsv $(@:.md=.tsv) \
		--title "Cell area of $(abspath $<)" > $@.tmp
	mv $@.tmp $@
	cat $@

$(PNR_REPORTS)/cell_area_routed.md: $(CELL_AREA_LAYOUT)/6_final.def scripts/cell_areas.py
	mkdir -p $(@D)
	python3 scripts/cell_areas.py $< $(CELL_AREA_LEFS:%=--lef %) --tsv $(@:.md=.tsv) \
		--title "Cell area of $(abspath $<)" > $@.tmp
	mv $@.tmp $@
	cat $@

test-cell-areas:
	python3 tests/test_cell_areas.py

# Hold and repair buffers of the routed layout: for each hold buffer chain the endpoint that it
# serves and the make-up of that endpoint's hold check at the fast corner, with the buffers in
# and taken out; for each repair buffer the net that it buffers and its worst setup path
BUFFER_LAYOUT ?= $(PNR_RESULTS)
HOLD_DIR := $(PNR_REPORTS)/hold_buffers
BUFFER_LEFS := $(foreach vt,R L SL,--lef $(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: hold-buffers repair-buffers
hold-buffers: $(PNR_REPORTS)/hold_buffers.md
repair-buffers: $(PNR_REPORTS)/repair_buffers.md

$(PNR_REPORTS)/hold_buffers.md: $(BUFFER_LAYOUT)/6_final.odb $(BUFFER_LAYOUT)/6_final.spef flow/hold_buffers.tcl \
  scripts/hold_buffers.py constraints/func.sdc $(VIEW_LIBS)
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)
	FLOW_HOME=$(FLOW_HOME) HOLD_ODB=$(BUFFER_LAYOUT)/6_final.odb HOLD_SPEF=$(BUFFER_LAYOUT)/6_final.spef \
		HOLD_DIR=$(HOLD_DIR) $(OPENROAD_EXE) -no_splash -threads $(PNR_THREADS) -exit flow/hold_buffers.tcl \
		> $(HOLD_DIR)/run.log 2>&1 || { tail -20 $(HOLD_DIR)/run.log; false; }
	python3 scripts/hold_buffers.py $(HOLD_DIR) $(BUFFER_LEFS) \
		--title "Hold buffers of $(abspath $(BUFFER_LAYOUT))/6_final.odb" > $@.tmp
	mv $@.tmp $@
	cat $@

$(PNR_REPORTS)/repair_buffers.md: $(BUFFER_LAYOUT)/6_final.odb $(BUFFER_LAYOUT)/6_final.spef flow/repair_buffers.tcl \
  scripts/repair_buffers.py scripts/cell_areas.py scripts/path_classes.py constraints/func.sdc $(VIEW_LIBS)
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) REPAIR_ODB=$(BUFFER_LAYOUT)/6_final.odb REPAIR_SPEF=$(BUFFER_LAYOUT)/6_final.spef \
		REPAIR_TABLE=$(@:.md=.tsv) $(OPENROAD_EXE) -no_splash -threads $(PNR_THREADS) -exit flow/repair_buffers.tcl \
		> $(@:.md=.log) 2>&1 || { tail -20 $(@:.md=.log); false; }
	python3 scripts/repair_buffers.py $(@:.md=.tsv) $(BUFFER_LEFS) \
		--title "Repair buffers of $(abspath $(BUFFER_LAYOUT))/6_final.odb" > $@.tmp
	mv $@.tmp $@
	cat $@

# Scan chain order of the routed netlist, for pattern tools and ECOs. Placement may reorder flops
# within the stitched chains, so the order is traced from the netlist, and each chain must hold
# the flops that were stitched into it.
ROUTED_CHAIN_ORDER := $(PNR_DIR)/scan_chains_routed.tsv

.PHONY: scan-order
scan-order: $(ROUTED_CHAIN_ORDER)

$(ROUTED_CHAIN_ORDER): $(PNR_RESULTS)/6_final.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --stitched $(PNR_DIR)/scan_chains.tsv --chains 8 --write-order $@

# Spare cells of the routed layout, for the next metal-only ECO
# 48 groups of 17 cells (the spare cell settings in config.mk), all of them still free.
SPARE_CELLS_EXPECTED ?= 816

.PHONY: spare-cells
spare-cells: $(PNR_REPORTS)/spare_cells.tsv

$(PNR_REPORTS)/spare_cells.tsv: $(PNR_RESULTS)/6_final.def scripts/spare_cells.py
	mkdir -p $(@D)
	python3 scripts/spare_cells.py $< --expect $(SPARE_CELLS_EXPECTED) --out $@

# Hand-off views: GDS, LEF, Liberty for each corner and for scan shift at SS and FF, netlist,
# SPEF, the SDC of each mode, and the routed layout itself as database and DEF. HANDOFF_LAYOUT
# may name a copy of a routed layout, which is then taken as it is.
# The timing models come from constraints without set_driving_cell, since the driver named
# there would otherwise be counted into every arc of the model.
HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT ?= $(PNR_RESULTS)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
# constraints/shift.sdc holds test_mode and both resets at 1, so the shift models have no arc
# on them. The top must hold them there too while it shifts.
HANDOFF_SHIFT_CORNERS := ss ff
HANDOFF_SHIFT_STATIC := test_mode core_rst_n reg_rst_n
HANDOFF_FILES := spv_slice.gds spv_slice.lef $(HANDOFF_CORNERS:%=spv_slice_%.lib) \
	$(HANDOFF_SHIFT_CORNERS:%=spv_slice_shift_%.lib) spv_slice.v \
	spv_slice.spef $(HANDOFF_MODES:%=spv_slice_%.sdc) spv_slice.odb spv_slice.def manifest.txt
HANDOFF_LAYOUT_FILES := $(foreach type,odb def v spef gds,$(HANDOFF_LAYOUT)/6_final.$(type))
# Only the default layout is brought up to date first. A layout named on the command line is
# never rebuilt, because the ECO's rules would otherwise start it again from the release.
ifeq ($(origin HANDOFF_LAYOUT),file)
HANDOFF_LAYOUT_DEPENDENCIES := $(HANDOFF_LAYOUT_FILES)
endif
HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_LAYOUT)/6_final.odb \
	HANDOFF_SPEF=$(HANDOFF_LAYOUT)/6_final.spef HANDOFF_MACRO_LIBS="$(VIEW_LIBS)"
HANDOFF_RUN = $(OPENROAD_EXE) -no_splash -threads $(PNR_THREADS) -exit flow/handoff_views.tcl

.PHONY: handoff
handoff: $(HANDOFF_LAYOUT_DEPENDENCIES) flow/handoff_views.tcl $(HANDOFF_MODES:%=constraints/%.sdc) $(VIEW_LIBS)
	for file in $(HANDOFF_LAYOUT_FILES); do \
		test -s $$file || { echo "missing layout $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	cp $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_DIR)/spv_slice.gds
	cp $(HANDOFF_LAYOUT)/6_final.v $(HANDOFF_DIR)/spv_slice.v
	cp $(HANDOFF_LAYOUT)/6_final.spef $(HANDOFF_DIR)/spv_slice.spef
	cp $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF_DIR)/spv_slice.odb
	cp $(HANDOFF_LAYOUT)/6_final.def $(HANDOFF_DIR)/spv_slice.def
	$(HANDOFF_ENV) HANDOFF_VIEW=abstract HANDOFF_CORNER=ss $(HANDOFF_RUN) > $(HANDOFF_DIR)/logs/abstract.log 2>&1
	for mode in $(HANDOFF_MODES); do \
		$(HANDOFF_ENV) HANDOFF_VIEW=sdc HANDOFF_CORNER=ss HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/$$mode.sdc \
			$(HANDOFF_RUN) > $(HANDOFF_DIR)/logs/sdc_$$mode.log 2>&1 || exit 1; \
	done
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF_DIR)/logs/timing_model.sdc
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_ENV) HANDOFF_VIEW=liberty HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/logs/timing_model.sdc \
			HANDOFF_MODEL=spv_slice_$$corner $(HANDOFF_RUN) > $(HANDOFF_DIR)/logs/liberty_$$corner.log 2>&1 || exit 1; \
	done
	grep -v '^set_driving_cell' constraints/shift.sdc > $(HANDOFF_DIR)/logs/timing_model_shift.sdc
	for corner in $(HANDOFF_SHIFT_CORNERS); do \
		$(HANDOFF_ENV) HANDOFF_VIEW=liberty HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/logs/timing_model_shift.sdc \
			HANDOFF_MODEL=spv_slice_shift_$$corner $(HANDOFF_RUN) > $(HANDOFF_DIR)/logs/liberty_shift_$$corner.log 2>&1 || exit 1; \
	done
	{ \
	echo "# spv_slice hand-off views of $(abspath $(HANDOFF_LAYOUT))/6_final.odb" \
		"($$(date -u -r $(HANDOFF_LAYOUT)/6_final.odb '+%Y-%m-%d %H:%M UTC')), checkout $$(git describe --always --dirty)"; \
	echo "# file	made by	corner	mode"; \
	echo "spv_slice.gds	the layout flow's GDS merge, SRAM cells empty	-	-"; \
	echo "spv_slice.lef	write_abstract_lef -bloat_occupied_layers	-	-"; \
	for corner in $(HANDOFF_CORNERS); do \
		echo "spv_slice_$$corner.lib	write_timing_model with the extracted parasitics	$$corner	func"; \
	done; \
	for corner in $(HANDOFF_SHIFT_CORNERS); do \
		echo "spv_slice_shift_$$corner.lib	write_timing_model with the extracted parasitics	$$corner	shift"; \
	done; \
	echo "spv_slice.v	the layout flow's final netlist	-	-"; \
	echo "spv_slice.spef	the layout flow's extraction	-	-"; \
	for mode in $(HANDOFF_MODES); do \
		echo "spv_slice_$$mode.sdc	write_sdc of constraints/$$mode.sdc with the clock tree built	ss	$$mode"; \
	done; \
	echo "spv_slice.odb	copy of the routed database	-	-"; \
	echo "spv_slice.def	copy of the routed DEF	-	-"; \
	echo "# static pins of the shift models, held at 1 with no arc: $(HANDOFF_SHIFT_STATIC)"; \
	} > $(HANDOFF_DIR)/manifest.txt
	ls $(HANDOFF_DIR)

# Read-back of every hand-off view with the tools of an integrator
# The timer only warns where a constraint names an object that the netlist lacks, so such a
# warning fails the check as an error does.
READBACK_OPENROAD ?= openroad
READBACK_STA ?= sta
PYTHON_EXE ?= python3
READBACK_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MACRO_LIBS="$(VIEW_LIBS)" PYTHON_EXE=$(PYTHON_EXE) \
	HANDOFF_SHIFT_CORNERS="$(HANDOFF_SHIFT_CORNERS)" HANDOFF_SHIFT_STATIC="$(HANDOFF_SHIFT_STATIC)"
READBACK_LOGS = $(HANDOFF_DIR)/logs/readback

.PHONY: handoff-check
handoff-check:
	for file in $(HANDOFF_FILES); do \
		test -s $(HANDOFF_DIR)/$$file || { echo "missing view $(HANDOFF_DIR)/$$file"; exit 1; }; \
	done
	rm -f $(READBACK_LOGS)_*.log
	$(READBACK_ENV) READBACK_STEP=macro $(READBACK_OPENROAD) -no_splash -exit scripts/handoff_readback.tcl \
		> $(READBACK_LOGS)_macro.log 2>&1 || { tail -20 $(READBACK_LOGS)_macro.log; false; }
	$(READBACK_ENV) READBACK_STEP=shift $(READBACK_STA) -no_splash -exit scripts/handoff_readback.tcl \
		> $(READBACK_LOGS)_shift.log 2>&1 || { grep -E '^(readback|Error)' $(READBACK_LOGS)_shift.log; false; }
	$(READBACK_ENV) READBACK_STEP=gds tclsh scripts/handoff_readback.tcl \
		> $(READBACK_LOGS)_gds.log 2>&1 || { tail -20 $(READBACK_LOGS)_gds.log; false; }
	for mode in $(HANDOFF_MODES); do \
		$(READBACK_ENV) READBACK_STEP=timing READBACK_MODE=$$mode $(READBACK_STA) -no_splash -exit scripts/handoff_readback.tcl \
			> $(READBACK_LOGS)_timing_$$mode.log 2>&1 || { tail -20 $(READBACK_LOGS)_timing_$$mode.log; exit 1; }; \
	done
	$(READBACK_ENV) READBACK_STEP=def $(READBACK_OPENROAD) -no_splash -exit scripts/handoff_readback.tcl \
		> $(READBACK_LOGS)_def.log 2>&1 || { tail -20 $(READBACK_LOGS)_def.log; false; }
	$(READBACK_ENV) READBACK_STEP=database $(OPENROAD_EXE) -no_splash -exit scripts/handoff_readback.tcl \
		> $(READBACK_LOGS)_database.log 2>&1 || { tail -20 $(READBACK_LOGS)_database.log; false; }
	! grep -E '^(\[ERROR|Error|Traceback)| not found' $(READBACK_LOGS)_*.log
	grep -h '^readback' $(READBACK_LOGS)_*.log > $(HANDOFF_DIR)/readback.txt
	cat $(HANDOFF_DIR)/readback.txt

# Routing demand by layer at global route: a map per signal layer from the route guides, and the
# demand under the M5 to M7 straps against the rest, with the capacity adjustments of the layout
# settings
.PHONY: congestion-maps
congestion-maps: $(PNR_REPORTS)/congestion_maps.md

$(PNR_REPORTS)/congestion_maps.md: $(PNR_RESULTS)/3_place.def scripts/congestion_maps.py flow/config.mk
	test -s $(PNR_RESULTS)/route.guide || { echo "congestion-maps: FAIL, no route guides; run the global route first"; exit 1; }
	mkdir -p $(@D)
	python3 scripts/congestion_maps.py $(PNR_RESULTS)/route.guide $< --picture $(@:.md=.png) \
		--adjust $$(awk '/^export GRT_ADJUST_M2/ {print "M2=" $$NF} /^export GRT_ADJUST_M3/ {print "M3=" $$NF} \
			/^export GRT_ADJUST_UPPER/ {for (layer = 4; layer <= 7; layer++) print "M" layer "=" $$NF}' flow/config.mk) \
		> $@.tmp
	mv $@.tmp $@
	cat $@
