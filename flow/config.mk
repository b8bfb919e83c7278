# spv_slice layout settings for the flow scripts of $(FLOW_HOME)
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export LAYOUT_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = spv_slice
export DESIGN_NICKNAME = spv_slice
export PLATFORM = asap7

# Threads for every step, at most 8
export NUM_CORES ?= 8

# Inputs
# The netlist comes from synthesis and the constraints are the functional mode's. With
# FLOW_SCAN_EN_FREE the constraints leave scan_en free and keep hold on the register port
# crossing, so that the shift and capture paths get the hold repair that the shift mode needs.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/spv_slice.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SCAN_EN_FREE = 1

# Libraries
# The first Vt gives the flops, clock buffers, taps and ties.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_VIEWS = $(PROJECT_DIR)/build/views/fakeram_256x64.lib $(PROJECT_DIR)/build/views/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_VIEWS)

# DFFHQx4 has no scan twin, so every flop must stay a DFFHQN until the scan swap. Scan flops
# may be resized, so of the platform's SDF* only the falling-edge ones stay barred.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFL* ICG*

# Outline
# A 4:1 strip rounded to the placement grid (0.054 um sites, 0.27 um rows) inside a 1.08 um
# margin. Release 4.0's outline is set from the chip's area goal of at most 44,100 um2 for the
# slice, not from utilization: 420 x 105 um rounds down to a 419.958 x 104.76 um die, which keeps
# every site of the 50 um bump grid inside. The trial placement held 31,524 um2 of cells, taps and
# macros there (73.5% of the core, release 3.0 placed 65.4% of its 445.2 x 111.3 um outline's core).
# Release 5.0 keeps the outline, for the chip, with two lanes in place of six, and placed 29,074
# um2 (67.8%), so the floorplan check holds the placed design within 3 points of 68%.
export OUTLINE_ASPECT = 4
export PLACED_UTILIZATION = 68
export OUTLINE_WIDTH ?= 420
export OUTLINE_HEIGHT ?= 105
CORE_MARGIN_UM = 1.08
CORE_SITES := $(shell awk 'BEGIN { printf "%d", ($(OUTLINE_WIDTH) - 2 * $(CORE_MARGIN_UM)) / 0.054 + 1e-6 }')
CORE_ROWS := $(shell awk 'BEGIN { printf "%d", ($(OUTLINE_HEIGHT) - 2 * $(CORE_MARGIN_UM)) / 0.27 + 1e-6 }')
CORE_TOP_X := $(shell awk 'BEGIN { printf "%.3f", $(CORE_MARGIN_UM) + $(CORE_SITES) * 0.054 }')
CORE_TOP_Y := $(shell awk 'BEGIN { printf "%.3f", $(CORE_MARGIN_UM) + $(CORE_ROWS) * 0.27 }')
DIE_TOP_X := $(shell awk 'BEGIN { printf "%.3f", $(CORE_TOP_X) + $(CORE_MARGIN_UM) }')
DIE_TOP_Y := $(shell awk 'BEGIN { printf "%.3f", $(CORE_TOP_Y) + $(CORE_MARGIN_UM) }')
export DIE_AREA = 0 0 $(DIE_TOP_X) $(DIE_TOP_Y)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(CORE_TOP_X) $(CORE_TOP_Y)

# Floorplan
# Macros, keep-outs and pin regions are set in the macro placement step, which leaves the
# flow's macro placer nothing to move. Taps follow in their own step.
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/floorplan.tcl
export MACRO_HALO = 2.0
export TAPCELL_TCL = $(LAYOUT_DIR)/taps.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The pins keep release 3.0's names, layers, sizes, edges and order along each edge, at positions
# spread over this outline. They are placed and fixed with the floorplan, and the flow's pin
# placer leaves fixed pins where they are.
export FOOTPRINT_TCL = $(LAYOUT_DIR)/spv_slice_pins.tcl

# Signals on M2 to M7 with M1 left to pin access, and M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/bumps.tcl
export BUMP_MAP = $(WORK_HOME)/spv_slice.bumps
export POWER_SOURCES = $(WORK_HOME)/power_sources.toml
export M6_STRAP_PITCH ?= 10.8

# Scan
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.tsv
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_BUFFER_CELL = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_OUT_GATE_CELL = AND2x2_ASAP7_75t_$(PRIMARY_VT_TAG)

# Placement
# The placer raises a target below the design's feasible density by itself (to 0.739 on release
# 4.0's trial). A target of 0.75 packed the logic more and gave 140 overflowing gcell edges at
# global route, against 8 at 0.72.
export PLACE_DENSITY ?= 0.72
export POST_RESIZE_TCL = $(LAYOUT_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/write_placed.tcl

# Spare cells
# 48 groups of 17 in the mix that ECO 2 showed a metal-only change needs: scan flops, a strong
# buffer, inverting gates and a tie-high, at RVT for their leakage. The grid is 12 by 4 over the
# band of the logic above the accumulator macros, each point moved off the macros and the groups
# placed before it.
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/spare_cells.tcl
export SPARE_COLUMNS = 12
export SPARE_ROWS = 4
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_GROUP = SDFHx1_ASAP7_75t_R 3 INVx1_ASAP7_75t_R 2 BUFx4f_ASAP7_75t_R 1 \
  NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 \
  AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 \
  OA211x2_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1

# Clock tree
# The SRAM clock pins are off while the tree is built. The flow's own repair after the tree is
# skipped: the hook reads the constraints again first, since the port budgets follow the tree.
export PRE_CTS_TCL = $(LAYOUT_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/cts_repair.tcl
export LAYOUT_SDC = $(SDC_FILE)
export CTS_CLOCK_SLEW = 70
# The SRAM clock gates drive the macro clock pins. An x4 gate gave them 86 ps of slew at the
# slow corner, over the tree's limit, and the x8 gives about 46 ps.
export SRAM_CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_$(PRIMARY_VT_TAG)
export SRAM_CLOCK_TAP_LEVELS ?= 1
export SRAM_CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG)
# Small buffers may drive the small clusters behind clock gates. The root buffer is also the one
# put behind a gate that needs one, so it is an x12 and not an x24.
CTS_BUFFERS = BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "$(CTS_BUFFERS:%=%_ASAP7_75t_$(PRIMARY_VT_TAG))" \
  -root_buf BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG) $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
# The repairs after the tree and at global route aim 15 ps past the clock. Aiming at 0, the
# layout met setup, but the repairs left a clock buffer whose routed slew was 1.7 ps over the
# specification's 70 ps; aiming at 15 gave the same routed setup with the tree within 62 ps.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/global_route_report.tcl
export GRT_ADJUST_M2 ?= 0.35
export GRT_ADJUST_M3 ?= 0.25
export GRT_ADJUST_UPPER ?= 0.15
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Finish
# The fakeram macros have only LEF views, so the GDS merge leaves them empty.
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_report.tcl
export GDS_ALLOW_EMPTY = fakeram.*

# Stage inputs
# The flow's own rules know neither the hooks nor the netlist behind 1_2_yosys.v. Settings that
# may come from the command line are kept in files that change only with their values.
SETTINGS_DIR := $(shell mkdir -p $(WORK_HOME) && echo $(WORK_HOME))
NETLIST_SETTINGS := $(SYNTH_NETLIST_FILES) $(ASAP7_USE_VT)
OUTLINE_SETTINGS := $(DIE_AREA) $(CORE_AREA)
GRID_SETTINGS := $(M6_STRAP_PITCH)
CTS_SETTINGS := $(CTS_ARGS)
$(shell echo '$(NETLIST_SETTINGS)' | cmp -s - $(SETTINGS_DIR)/netlist.settings || echo '$(NETLIST_SETTINGS)' > $(SETTINGS_DIR)/netlist.settings)
$(shell echo '$(OUTLINE_SETTINGS)' | cmp -s - $(SETTINGS_DIR)/outline.settings || echo '$(OUTLINE_SETTINGS)' > $(SETTINGS_DIR)/outline.settings)
$(shell echo '$(GRID_SETTINGS)' | cmp -s - $(SETTINGS_DIR)/grid.settings || echo '$(GRID_SETTINGS)' > $(SETTINGS_DIR)/grid.settings)
$(shell echo '$(CTS_SETTINGS)' | cmp -s - $(SETTINGS_DIR)/cts.settings || echo '$(CTS_SETTINGS)' > $(SETTINGS_DIR)/cts.settings)

STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(STAGE_RESULTS)/1_synth.odb: $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(SETTINGS_DIR)/netlist.settings
$(STAGE_RESULTS)/2_1_floorplan.odb: $(LAYOUT_DIR)/config.mk $(LAYOUT_DIR)/scan_swap.tcl \
  $(LAYOUT_DIR)/floorplan_plan.tcl $(LAYOUT_DIR)/spv_slice_pins.tcl $(LAYOUT_DIR)/spv_slice.pin_order \
  $(SETTINGS_DIR)/outline.settings
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(LAYOUT_DIR)/floorplan.tcl $(LAYOUT_DIR)/floorplan_plan.tcl
$(STAGE_RESULTS)/2_3_floorplan_tapcell.odb: $(LAYOUT_DIR)/taps.tcl
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(LAYOUT_DIR)/pdn.tcl $(LAYOUT_DIR)/bumps.tcl \
  $(SETTINGS_DIR)/grid.settings
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(LAYOUT_DIR)/scan_stitch.tcl
$(STAGE_RESULTS)/3_4_place_resized.odb: $(LAYOUT_DIR)/place_repair.tcl $(REPAIR_SETTINGS_TCL)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(LAYOUT_DIR)/write_placed.tcl $(LAYOUT_DIR)/spare_cells.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(LAYOUT_DIR)/cts_setup.tcl $(LAYOUT_DIR)/cts_repair.tcl $(REPAIR_SETTINGS_TCL) \
  $(LAYOUT_DIR)/stage_report.tcl $(SETTINGS_DIR)/cts.settings
$(STAGE_RESULTS)/5_1_grt.odb: $(LAYOUT_DIR)/global_route.tcl $(LAYOUT_DIR)/global_route_report.tcl $(REPAIR_SETTINGS_TCL)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_report.log: $(LAYOUT_DIR)/final_setup.tcl \
  $(LAYOUT_DIR)/final_report.tcl
