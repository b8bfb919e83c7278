# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt
# SDFH has only QN, as DFFHQN does, so functional nets keep their polarity. The synchronizer
# first stages stay plain flops and never join a chain. The flops are still unplaced here.
set block [ord::get_db_block]
set db [ord::get_db]
set first_stage {(^|[./])stage1($|[^A-Za-z0-9_])}

set swapped 0
set kept 0
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      utl::error FLW 911 "[$inst getName] is a $master, which has no scan twin."
    }
    continue
  }
  if {[regexp $first_stage [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "No SDFH${drive}_$suffix for [$inst getName]."
  }
  # The masters differ in pins, so odb cannot swap them in place: the scan flop takes the
  # name and the nets of the plain one, which is then removed.
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  lappend flops $scan_flop
  incr swapped
}

# Shift off until the chains are stitched
# SE and SI hold a tie-low until the stitch after the first global placement connects them.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net
foreach inst $flops {
  [$inst findITerm SE] connect $tie_net
  [$inst findITerm SI] connect $tie_net
}

utl::info FLW 914 "Scan swap: $swapped flops now scan flops, $kept synchronizer first stages kept."
