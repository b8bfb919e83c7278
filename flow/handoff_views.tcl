# Hand-off views of the finished layout: the abstract and the constraints, or the timing
# model of one corner. A session holds one corner, since with several loaded the model of
# the fast one takes the slow clock-to-output delays.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_DIR)

# Libraries of the corner, as the flow lists them
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[0-2\]*]] {
    read_liberty $lib
  }
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Abstract and constraints
if {$::env(HANDOFF_VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $output/spv_slice.lef
  write_sdc $output/spv_slice.sdc
  exit
}

# Timing model
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name spv_slice_$corner $output/spv_slice_$corner.lib
