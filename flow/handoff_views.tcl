# Hand-off views of the routed layout, one view a session
set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)

# Libraries of the corner, as the flow lists them
# A session holds one corner only. With several loaded, the model of the fast one takes the
# slow clock-to-output delays.
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[0-2\]*]] {
    read_liberty $lib
  }
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Abstract
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $output/spv_slice.lef
  exit
}

# Constraints of the built tree
# The parasitics go in first, so that the port budgets count from the clock arrival of the
# extracted layout.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Constraints of one mode
if {$view eq "sdc"} {
  write_sdc $output/spv_slice_$::env(HANDOFF_MODE).sdc
  exit
}

# Timing model
set model $::env(HANDOFF_MODEL)
write_timing_model -library_name $model $output/$model.lib
