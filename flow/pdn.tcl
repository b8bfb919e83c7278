# spv_slice power grid, fed only from the bump map
# The M9 straps follow the bump columns, so the map is written first. The same script runs
# again once the grid stands and then lists the feed points.
source [file join [file dirname [info script]] bumps.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M1 and M2 rails along the rows, M5 and M7 vertical and M6 horizontal straps. M6 is the
# crossbar's east-west layer, so its strap pitch is set against that track demand (the
# specification's Power grid section gives the demand of each layer at global route).
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 1.0

# M8 and M9 carry power only
# We size them at the dense-shower power, about 90 mW or 129 mA a rail at 0.7 V. Release 3.0
# spread that over 440 x 110 um (2.7 uA/um2), release 4.0 over 418 x 103 um (3.0 uA/um2), with
# the same 27 bumps, so a bump carries up to about 15 mA. Sign-off reads M7 to M9 at 0.40 ohm/sq,
# and the limit at this power is 2.4% of 0.7 V, 16.8 mV, for the whole stack.
# Current that spreads from a feed of radius a over a bump's share of radius b (about 50 um)
# drops I R / 2 pi (ln(b/a) - 0.5) in a mesh of R ohm/sq a rail. A sparse grid, with one
# 1.6 um M9 strap a rail per bump column and 1.6 um of M8 every 12 um, is about 3.9 ohm/sq and
# drops 34 mV from one 1.6 um feed a bump.
# M9 straps of 1.5 um on 2.5 um centres with the nets alternating cover 30% of the area a
# rail (1.3 ohm/sq), and put three straps of each net under every 16 um landing, whose feed
# is then about 4 um in radius: 16 mA drops 7 mV. M8 at 1.8 um (under the two-cut width of
# 1.805) and 1.0 um spacing (the rule above 1 um of width) on 5.7 um pairs is 1.3 ohm/sq too,
# and meets every M7 strap every 5.7 um. That leaves about 10 mV for M1 to M7 and the vias.
set m9_width 1.5
set m9_spacing 1.0
set m9_pitch [expr {2 * ($m9_width + $m9_spacing)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# Every bump site lies midway between a VDD strap and the VSS strap east of it, so the
# pattern repeats at each column when the bump pitch is a multiple of the strap pitch.
set m9_first [expr {fmod(fmod(-$m9_pitch / 4.0 - $core_x0, $m9_pitch) + $m9_pitch, $m9_pitch)}]
if {$m9_first < $m9_width / 2} {
  set m9_first [expr {$m9_first + $m9_pitch}]
}

# The grid ends the M9 straps at their last via to M8, so M8 pairs run along the bottom and
# the top of the core, with the rest evenly between them.
set m8_width 1.8
set m8_spacing 1.0
set m8_pair [expr {2 * $m8_width + $m8_spacing}]
set m8_span [expr {$core_height - $m8_pair}]
set m8_pitch [expr {$m8_span / floor($m8_span / ($m8_pair + $m8_spacing))}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$m8_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_first

# Vias
# The default via arrays break the cut spacing of V6 and V8, so those cuts get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros have VDD and VSS on M4 across their width; M5 straps over each macro pick them up
# and meet the M6 straps of the core grid.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis. These
# values follow the kit's extraction rules; sign-off reads 0.40 ohm/sq on both, about 15% more.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
