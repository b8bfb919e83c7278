# Arrival at the slow corner of each start-layout net that the ECO's logic reads, and the clock
# arrival at the flops that lend new registers their leaves, for the timing-driven assignment
read_db $::env(ECO_BASE_ODB)
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_BASE_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(ECO_ARRIVALS) w]
puts $out "# net\tarrival_ps"
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    utl::error ECO 30 "no net $name in the start layout"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    puts $out "$name\t0"
    continue
  }
  set arrival [get_property [lindex $driver 0] arrival_max]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    set arrival 0
  }
  puts $out "$name\t$arrival"
}
close $out
