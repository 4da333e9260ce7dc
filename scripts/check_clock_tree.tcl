set limit_insertion 350.0
set limit_skew 80.0

# SLOW CORNER ONLY
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(CHECK_SPEF)

# SINKS
# Every register and macro clock pin counts. Clock gates are part of the tree, not its sinks.
# Insertion is the latest arrival of the rising edge at a sink, skew the spread of those arrivals,
# both from the late analysis with the constraints' derates.
set status 0
foreach clock {clk ring_clk} {
  set times {}
  set macro_pins 0
  set latest ""
  set earliest ""
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && [[[ord::get_db] findMaster $master] isBlock] == 0} {
      lappend sinks $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock] && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend sinks $pin
        incr macro_pins
      }
    }
  }
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "FAIL clock tree $clock: no arrival at [get_full_name $pin]"
      exit 1
    }
    lappend times $arrival
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
  }
  if {![llength $times]} {
    puts "FAIL clock tree $clock: no register clock pin found"
    exit 1
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%s: %d sinks (%d macro pins), mean %.1f ps, latest %.1f ps at %s, earliest %.1f ps at %s" \
    $clock [llength $times] $macro_pins $mean $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1]]
  set verdict PASS
  if {$insertion > $limit_insertion || $skew > $limit_skew} {
    set verdict FAIL
    set status 1
  }
  puts [format "%s clock tree %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f) at SS" \
    $verdict $clock $insertion $limit_insertion $skew $limit_skew]
}
exit $status
