# CLOCK INSERTION FOR THE INTEGRATION NOTES
# Arrival of the rising clock edge at every register clock pin and register-file clock pin of the
# routed block, at one corner (REPORT_CORNER: SS, TT or FF) with only that corner's libraries
# loaded, on the final database and its extracted parasitics. The edge is ideal at the clock pin:
# no driving cell, no derate, scan_en at 0. Prints one line per clock for the table in the
# integration notes (doc/integration.rst, Clocks), which is copied from this script's output.
set corner $::env(REPORT_CORNER)
foreach lib [concat $::env([string map {SS WC TT TC FF BC} $corner]_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

foreach clock {clk ring_clk} {
  set register_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && [[[ord::get_db] findMaster $master] isBlock] == 0} {
      lappend register_pins $pin
    }
  }
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock] && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend macro_pins $pin
      }
    }
  }
  set late {}
  set early {}
  set macro_late {}
  foreach pin [concat $register_pins $macro_pins] {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max in {"" INF -INF} || $min in {"" INF -INF}} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend late $max
    lappend early $min
    if {$pin in $macro_pins} {
      lappend macro_late $max
    }
  }
  if {![llength $register_pins]} {
    error "no register clock pin on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "INSERTION %s %s registers %d macro pins %d mean_late %.1f latest_late %.1f earliest_late %.1f earliest_early %.1f" \
    $clock $corner [llength $register_pins] [llength $macro_pins] $mean \
    [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::min {*}$early]]
  if {[llength $macro_late]} {
    puts [format "MACRO_CLOCK %s %s late %.1f to %.1f" $clock $corner \
      [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
  }
}
