# One corner a session, as sign-off reads it: slow for setup, fast for hold.
set corner $::env(CHECK_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(WC_NLDM_LIB_FILES) : $::env(BC_NLDM_LIB_FILES)}]
foreach lib [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
read_spef $::env(CHECK_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set delay [expr {$corner eq "slow" ? "max" : "min"}]

proc worst {args} {
  set paths [find_timing_paths -path_delay $::delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# TOUCHED NETS
# The list comes from the patch stage. Only the loads that the base layout already had are read, so
# the base and the revision report the same pins.
set list [open $::env(TOUCHED_LIST)]
gets $list
set out [open $::env(TOUCHED_OUT) w]
puts $out "net,kind,pin,corner,slack_ps"
set missing 0
while {[gets $list line] >= 0} {
  set name [lindex [split $line ,] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "no net $name"
    incr missing
    continue
  }
  set is_clock [string match clknet* $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked] && !$is_clock} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$is_clock} {
      puts $out "$name,capture,$pin,$corner,[worst -to [get_cells [$inst getName]]]"
      puts $out "$name,launch,$pin,$corner,[worst -from [get_cells [$inst getName]]]"
    } else {
      puts $out "$name,through,$pin,$corner,[worst -through [get_pins $pin]]"
    }
  }
}

# Registers whose D cone the patch rewires, read as endpoints.
foreach name [split [string trim [expr {[info exists ::env(TOUCHED_ENDPOINTS)] ? $::env(TOUCHED_ENDPOINTS) : ""}]]] {
  set cells [get_cells -quiet $name]
  if {![llength $cells]} {
    puts "no register $name"
    incr missing
    continue
  }
  puts $out "[get_full_name $cells],endpoint,[get_full_name $cells]/D,$corner,[worst -to [get_pins [get_full_name $cells]/D]]"
}
close $out
if {$missing} {
  error "$missing listed nets are missing from $::env(CHECK_DB)"
}
