# Simulator runs of the own checks on RTL and netlists
CHECK_SIM := poppy sim
CHECK_SIM_OPTIONS ?= --threads 4 --seed 1
CHECK_SIM_NETLIST_OPTIONS := -nospecify
CHECK_SIM_SECONDS ?= 1200
CHECK_NETLIST_SOURCES = $(CHECK_SIM_NETLIST_OPTIONS) $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) $(CHECK_NETLIST)
CHECK_RTL_SOURCES = $(CHECK_RTL_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_RTL)

# Four-state reset, from an unknown start
.PHONY: check-reset-x-rtl check-reset-x-netlist
check-reset-x-rtl:
	@$(RUN_CHECK) reset_x_rtl $(CHECK_DIR)/logs/reset_x_rtl.log $(CHECK_SIM_SECONDS) $(CHECK_RTL) -- \
		$(CHECK_SIM) $(CHECK_SIM_OPTIONS) --top reset_x_tb $(CHECK_RTL_SOURCES) tb/reset_x_tb.sv

check-reset-x-netlist: $(CHECK_CELL_MODELS)
	@$(RUN_CHECK) reset_x_netlist $(CHECK_DIR)/logs/reset_x_netlist.log $(CHECK_SIM_SECONDS) $(CHECK_NETLIST) -- \
		$(CHECK_SIM) $(CHECK_SIM_OPTIONS) --top reset_x_tb $(CHECK_NETLIST_SOURCES) tb/reset_x_tb.sv

# MBIST through the register port
.PHONY: check-mbist-rtl check-mbist-netlist
check-mbist-rtl:
	@$(RUN_CHECK) mbist_rtl $(CHECK_DIR)/logs/mbist_rtl.log $(CHECK_SIM_SECONDS) $(CHECK_RTL) -- \
		$(CHECK_SIM) $(CHECK_SIM_OPTIONS) --top mbist_tb $(CHECK_RTL_SOURCES) tb/macro_access_monitor.sv tb/mbist_tb.sv

check-mbist-netlist: $(CHECK_CELL_MODELS)
	@$(RUN_CHECK) mbist_netlist $(CHECK_DIR)/logs/mbist_netlist.log $(CHECK_SIM_SECONDS) $(CHECK_NETLIST) -- \
		$(CHECK_SIM) $(CHECK_SIM_OPTIONS) --top mbist_tb $(CHECK_NETLIST_SOURCES) tb/macro_access_monitor.sv tb/mbist_tb.sv

# Scan shift through every chain, with the lengths and polarities traced from the netlist
.PHONY: check-scan-shift
check-scan-shift: $(CHECK_CELL_MODELS)
	@$(RUN_CHECK) scan_shift $(CHECK_DIR)/logs/scan_shift.log $(CHECK_SIM_SECONDS) $(CHECK_NETLIST) $(CHECK_CHAIN_ARGS) -- \
		$(CHECK_SIM) $(CHECK_SIM_OPTIONS) --top scan_shift_tb $(CHECK_NETLIST_SOURCES) tb/scan_shift_tb.sv \
		-f $(CHECK_CHAIN_ARGS)
