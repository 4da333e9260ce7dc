read_db $::env(BLOCK_DIR)/5_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

# SCAN FLOPS
# Each DFFHQNxN becomes SDFHxN of the same threshold voltage, in the same place and under the same
# name. SE goes to scan_en now, and SI is stitched by location after global placement. The reset
# synchronisers use DFFASRHQN, which has no scan twin, so they stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
puts "scan flops: $swapped"

# Flops of any other kind would leave holes in the chains.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name] && ![string match DFFASRHQN* $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
}

global_connect
write_db $::env(BLOCK_DIR)/6_scan.odb
