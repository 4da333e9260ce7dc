# Writes a faulty copy of a database for the spare check to fail on. FAULT=cluster_removed takes
# out cluster 005; FAULT=spare_connected connects the NAND2 of cluster 010 (its output drives a
# new net, and its input A is moved off the tie onto that net); FAULT=control_far moves the first flop
# of the ring in the database's order to the middle of the core, about
# 19 um from the nearest cluster, so that only the reach over the control logic fails.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
switch -- $::env(FAULT) {
  cluster_removed {
    foreach net [list [$block findNet spare_005_low] [$block findNet spare_005_high]] {
      $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
      if {[string match spare_005_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  spare_connected {
    set inst [$block findInst spare_010_nand2]
    [$block findNet spare_010_low] setDoNotTouch 0
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block spare_fault_net]
    [$inst findITerm Y] connect $net
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    $inst setDoNotTouch 1
  }
  control_far {
    set inst NULL
    foreach candidate [$block getInsts] {
      if {[string match u_ring/* [$candidate getName]] && [regexp {^(SDF|DFF)} [[$candidate getMaster] getName]]} {
        set inst $candidate
        break
      }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round(95.0 * $dbu)}] [expr {round(75.33 * $dbu)}]
    puts "moved [$inst getName]"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_DB)
