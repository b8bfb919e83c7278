# Physical and slow-corner timing views of the kit, for sessions outside the flow
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

if {[info exists read_slow_liberty] && $read_slow_liberty} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
      read_liberty $lib
    }
  }
  read_liberty build/views/fakeram_256x64.lib
  read_liberty build/views/fakeram7_128x64.lib
}
