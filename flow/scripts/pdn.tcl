read_db $::env(BLOCK_DIR)/4_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 are the block's supply pins and carry no signals, so they are as wide as the rules allow
# (2.0 um, 1.0 um apart for a long parallel run). The M8 pitch divides the die height, so the rhythm
# of the straps carries on through every site of the column. The M9 straps run the full height of the
# die and join those of the sites above and below.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.17 -pitch 6.345 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary

# ROW ENDS BESIDE THE REGISTER FILES
# The rows beside the register files end between M5 straps, so their rails reached a strap only
# 4 um away, and the macro clock buffers at the ends of the channel rows were the worst points of
# the drop (4.7 mV of rail alone). Each row end there gets a strap pair of its own.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_area [$block getCoreArea]
set macro_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach edge $macro_edges {
    if {abs([$box xMin] - $edge) < 5 * $dbu} { lappend row_ends [expr {[$box xMin] / $dbu + 0.45}] }
    if {abs([$box xMax] - $edge) < 5 * $dbu} { lappend row_ends [expr {[$box xMax] / $dbu - 0.75}] }
  }
}
foreach start [lsort -real -unique $row_ends] {
  set offset [format %.3f [expr {$start - [$core_area xMin] / $dbu}]]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# Each register file is counted at 11.7 mA, drawn from horizontal M4 pins across its width. M5
# straps 1.08 um apart pick them up. The core's M6 and M7 over a register file left the current
# 8 um of M6 to run to an M7 strap (3.4 of the file's 10.8 mV), so the macro grid has its own M6
# and M7, dense enough that the pins and the M4 to M5 cuts become the larger share.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.4
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 4.352 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

# CONNECTIVITY
# The platform gives M8 and M9 no resistance, which stops the grid checker.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net does not reach every shape"
  }
}

write_db $::env(BLOCK_DIR)/5_pdn.odb
