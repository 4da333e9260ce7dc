source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(ECO_START_DB)

# CHANGES
# Each change's gate file names its registers, anchors, gates, rewired pins and trimmed nets; the
# files are read in order and their lists joined.
set parts {registers anchors gates rewires trims}
foreach part $parts {
  set patch_$part {}
}
foreach file $::env(ECO_PATCH) {
  foreach part $parts {
    set $part {}
  }
  source $file
  foreach part $parts {
    lappend patch_$part {*}[set $part]
  }
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out $::env(ECO_OUT_DIR)
file mkdir $out

proc fail {message} {
  puts "ECO PATCH FAIL: $message"
  exit 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

# A register goes by its RTL name; synthesis appends the flop type after a dollar sign.
proc register {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  foreach candidate [$::block getInsts] {
    if {[string first "$name\$" [$candidate getName]] == 0} {
      return $candidate
    }
  }
  fail "no register $name"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# SPARE INVENTORY
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> cluster kind]} {
    dict set clusters $cluster $kind $inst
  }
}
set cluster_center {}
dict for {cluster cells} $clusters {
  dict set cluster_center $cluster [center [dict get $cells sdfh]]
}
puts "spare clusters: [dict size $clusters]"

# A gate kind is served by these spare cells, in this order. An AOI22 with B1 and B2 left on the
# cluster's low tie is a NAND2.
set serving {
  sdfh  {sdfh}
  aoi22 {aoi22}
  oai22 {oai22}
  nand2 {nand2 aoi22}
  nor2  {nor2}
  inv   {inv_x1 inv_x2}
  buf   {buf_0 buf_1}
}
set used {}

proc take_spare {cluster kind} {
  foreach cell [dict get $::serving $kind] {
    if {[dict exists $::clusters $cluster $cell] && ![dict exists $::used "$cluster $cell"]} {
      dict set ::used "$cluster $cell" 1
      return [list [dict get $::clusters $cluster $cell] $cell]
    }
  }
  return {}
}

proc clusters_by_distance {point} {
  set order {}
  dict for {cluster place} $::cluster_center {
    lappend order [list $cluster [distance $point $place]]
  }
  return [lsort -real -index 1 $order]
}

# NETS
set changed_nets {}
proc changed {net} {
  dict set ::changed_nets [$net getName] 1
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  changed $net
  return $net
}

proc resolve {group text} {
  if {[string index $text 0] eq "@"} {
    return [pin_net [register [string range $text 1 end]] QN]
  }
  if {[regexp {^([a-z0-9_]+)\.([a-z_]+)$} $text -> other name]} {
    return [new_net eco_${other}_$name]
  }
  if {[regexp {^[a-z_]+$} $text]} {
    return [new_net eco_${group}_$text]
  }
  set net [$::block findNet $text]
  if {$net eq "NULL"} {
    fail "no net $text"
  }
  return $net
}

set tapped {}
set removed {}
set untouched {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      dict set ::untouched [$old getName] 1
      $old setDoNotTouch 0
    }
    changed $old
    dict lappend ::removed [$old getName] "[$inst getName]/$pin"
    $iterm disconnect
  }
  $iterm connect $net
  changed $net
  if {![string match eco_* [$net getName]]} {
    dict lappend ::tapped [$net getName] "[$inst getName]/$pin"
  }
}

# PLACEMENT OF EACH GROUP
set anchor_of {}
set register_of {}
foreach {group name anchor} $patch_registers {
  dict set anchor_of $group [register $anchor]
  dict set register_of $group $name
}
foreach {group anchor} $patch_anchors {
  dict set anchor_of $group [register $anchor]
}

set kinds_of {}
foreach {group kind output inputs} $patch_gates {
  dict lappend kinds_of $group $kind
}
foreach group [dict keys $register_of] {
  dict lappend kinds_of $group sdfh
}

# A group takes the nearest cluster that still holds every kind it needs. A group that no single
# cluster serves takes each cell from the nearest cluster that has it.
set cluster_of {}
set table [open $out/spares_used.csv w]
puts $table "group,register,output,kind,spare,cluster,distance_um"
set spare_list [open $out/spares_used.txt w]
dict for {group kinds} $kinds_of {
  set anchor_point [center [dict get $anchor_of $group]]
  set chosen {}
  foreach entry [clusters_by_distance $anchor_point] {
    set cluster [lindex $entry 0]
    set trial $used
    set fits 1
    foreach kind $kinds {
      if {![llength [take_spare $cluster $kind]]} {
        set fits 0
        break
      }
    }
    set used $trial
    if {$fits} {
      set chosen $cluster
      break
    }
  }
  dict set cluster_of $group $chosen
}

proc spare_for {group kind} {
  set anchor_point [center [dict get $::anchor_of $group]]
  set preferred [dict get $::cluster_of $group]
  if {$preferred ne ""} {
    set spare [take_spare $preferred $kind]
    if {[llength $spare]} {
      return $spare
    }
  }
  foreach entry [clusters_by_distance $anchor_point] {
    set spare [take_spare [lindex $entry 0] $kind]
    if {[llength $spare]} {
      return $spare
    }
  }
  fail "no spare $kind left for $group"
}

proc record {group output kind spare} {
  lassign $spare inst cell
  set register [expr {[dict exists $::register_of $group] ? [dict get $::register_of $group] : ""}]
  set far [distance [center $inst] [center [dict get $::anchor_of $group]]]
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  puts $::table "$group,$register,$output,$kind,[$inst getName],$cluster,[format %.2f $far]"
  puts $::spare_list [$inst getName]
}

# REGISTERS
set flop_of {}
foreach {group name anchor} $patch_registers {
  set spare [spare_for $group sdfh]
  set flop [lindex $spare 0]
  dict set flop_of $group $flop
  record $group qn sdfh $spare
  connect $flop D [new_net eco_${group}_d]
  connect $flop QN [new_net eco_${group}_qn]
}

# GATES
foreach {group kind output inputs} $patch_gates {
  set spare [spare_for $group $kind]
  lassign $spare inst cell
  record $group $output $kind $spare
  set pins $inputs
  if {$kind eq "nand2" && $cell eq "aoi22"} {
    set pins [list A1 [dict get $inputs A] A2 [dict get $inputs B]]
  }
  foreach {pin text} $pins {
    connect $inst $pin [resolve $group $text]
  }
  connect $inst Y [new_net eco_${group}_$output]
}

# REWIRED PINS
foreach {name pin text} $patch_rewires {
  set inst [register $name]
  set group [lindex [split $text .] 0]
  connect $inst $pin [resolve $group $text]
}

# SCAN AND CLOCK
# Each new flop joins the chain at the nearest link between two registers on the anchor's clock
# leaf: the link's scan input moves to the new flop's QN, and the new flop takes the old link on
# SI. Its clock is the anchor's leaf and its scan enable the one of the flop after it. Both ends of
# the new link then sit on one leaf, so shift hold into the flop after it needs no new margin.
set taken_links {}
set scan_table [open $out/scan_links.csv w]
puts $scan_table "group,spare,clock_leaf,previous_scan_net,next_register,scan_enable_net,distance_um"
foreach {group name anchor} $patch_registers {
  set flop [dict get $flop_of $group]
  set anchor_inst [dict get $anchor_of $group]
  set leaf [pin_net $anchor_inst CLK]
  set best {}
  set best_distance 1e9
  foreach iterm [$leaf getITerms] {
    set next [$iterm getInst]
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set si [$next findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL" || [dict exists $taken_links [$next getName]]} {
      continue
    }
    if {[string match spare_* [$next getName]]} {
      continue
    }
    set driver [[$si getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
      continue
    }
    # A synchroniser's first stage keeps the one scan load that it has.
    if {[string match *_sync/* [[$driver getInst] getName]]} {
      continue
    }
    set far [distance [center $next] [center $flop]]
    if {$far < $best_distance} {
      set best $next
      set best_distance $far
    }
  }
  if {$best eq ""} {
    fail "no chain link on the clock leaf [$leaf getName] for $group"
  }
  dict set taken_links [$best getName] 1
  set previous [pin_net $best SI]
  set enable [pin_net $best SE]
  connect $flop SI $previous
  connect $flop SE $enable
  connect $flop CLK $leaf
  connect $best SI [new_net eco_${group}_qn]
  puts $scan_table "$group,[$flop getName],[$leaf getName],[$previous getName],[$best getName],[$enable getName],[format %.2f $best_distance]"
}
close $scan_table
close $table
close $spare_list

# The spare tie nets are dont_touch; the ones edited here get it back.
foreach name [dict keys $untouched] {
  [$block findNet $name] setDoNotTouch 1
}

# TOUCHED NETS
# Every net whose pins changed loses its wires and is routed again; the list goes to the router.
# A net named in a trims list only loses a pin and has wires above M5, so it keeps its wires, and
# the router step removes only the via that lands on the lost pin.
set list [open $out/changed_nets.txt w]
set trims [open $out/trimmed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$name in $patch_trims} {
    if {[dict exists $tapped $name] || ![dict exists $removed $name]} {
      fail "$name is listed for trimming but gains a pin"
    }
    foreach pin [dict get $removed $name] {
      puts $trims "$name $pin"
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list $name
}
close $list
close $trims

# The existing nets that gain a load, with the pin capacitance that each gains at the slow corner.
set load_report [open $out/tapped_nets.csv w]
puts $load_report "net,driver,added_pins,added_pin_cap_ff"
dict for {name pins} $tapped {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  set cap 0.0
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    set lib_pin [get_lib_pins -quiet [get_full_name $lib_cell]/[string range $pin [expr {$split + 1}] end]]
    if {![llength $lib_pin]} {
      fail "no Liberty pin for $pin"
    }
    set cap [expr {$cap + [get_property [lindex $lib_pin 0] capacitance]}]
  }
  puts $load_report "$name,$driver_name,[join $pins { }],[format %.3f $cap]"
}
close $load_report

puts "ECO PATCH: [dict size $changed_nets] nets changed, [llength [dict keys $used]] spares used"
write_db $out/patched.odb
write_def $out/patched.def
