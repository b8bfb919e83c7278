# Repair settings of the router, stored in the design before the first repair
# At high effort the repairs also take out port buffers that do not pay, which the sign-off's
# electrical check fails, so every port keeps its own.
set_opt_config -effort high -keep_port_buffers 1

# Hold repair pads only the ends that miss the margin. By default the router also pads ends
# that already meet it, and on release 3.0's layout about half of the 4,430 hold buffers
# served such ends.
if {[info commands ::repair_timing_padding_all] eq ""} {
  rename ::repair_timing ::repair_timing_padding_all
  proc ::repair_timing {args} {
    if {"-setup" ni $args && "-recover_power" ni $args} {
      lappend args -hold_missed_only
    }
    ::repair_timing_padding_all {*}$args
  }
}
