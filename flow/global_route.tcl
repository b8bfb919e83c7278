# Global routing layers and capacity
# Signals stay on M2 to M7 and clocks on M4 to M7. M2 loses the most to pin access, M3 some
# to the vias down to it, and the upper layers only a margin.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 $::env(GRT_ADJUST_UPPER)

# Repair settings of the router in use, if the tool settings give any
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}
