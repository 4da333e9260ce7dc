# The path from a falling rst_n through the synchroniser's asynchronous set to in_ready, at the slow
# corner with the late derate of sign-off. OpenSTA stops at a preset or clear pin unless told
# otherwise, so the arcs are enabled here. Its bound is that of every path from rst_n in the
# constraints (one clk period) less the 0.4 ns that the port budget gives the sender. Times are in
# the libraries' unit, ps.
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
read_spef $::env(CHECK_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sta_preset_clear_arcs_enabled 1

set bound_ps [expr {[info exists ::env(CHECK_BOUND_PS)] ? $::env(CHECK_BOUND_PS) : 488.9}]
set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports in_ready] -path_delay max -unconstrained]
if {![llength $paths]} {
  puts "FAIL reset to in_ready: no timing path from rst_n to in_ready"
  exit 1
}
set path [lindex $paths 0]
set arrival_ps [get_property [lindex [get_property $path points] end] arrival]
report_checks -from [get_ports rst_n] -to [get_ports in_ready] -path_delay max -unconstrained -fields {cap slew} -digits 1
if {$arrival_ps > $bound_ps} {
  puts [format "FAIL reset to in_ready: %.1f ps at SS, bound %.1f ps" $arrival_ps $bound_ps]
  exit 1
}
puts [format "PASS reset to in_ready: %.1f ps at SS, bound %.1f ps" $arrival_ps $bound_ps]
