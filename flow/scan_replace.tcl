# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net behind its pad
set scan_en_pad [$block findInst u_pad_scan_en]
if {$scan_en_pad eq "NULL"} {
  error "scan_replace: no instance u_pad_scan_en"
}
set scan_en_net [[$scan_en_pad findITerm p2c] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan_replace: u_pad_scan_en/p2c drives no net"
}
puts "scan_replace: scan enable net [$scan_en_net getName]"

# Masters
set scan_master [$db findMaster sg13g2_sdfrbp_1]
set tie_low_master [$db findMaster sg13g2_tielo]
foreach {name master} [list sg13g2_sdfrbp_1 $scan_master sg13g2_tielo $tie_low_master] {
  if {$master eq "NULL"} {
    error "scan_replace: master $name is not loaded"
  }
}

# Collect the flops
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^sg13g2_s?df} $master_name]} {
    continue
  }
  if {[$master findMTerm RESET_B] eq "NULL"} {
    error "scan_replace: flop [$inst getName] ($master_name) has no reset pin"
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain_flops $inst
  } else {
    lappend scan_flops $inst
  }
}
puts "scan_replace: [llength $plain_flops] flops to replace, [llength $scan_flops] scan flops already present"
if {[llength $plain_flops] + [llength $scan_flops] == 0} {
  error "scan_replace: the design has no flops"
}

# Add the temporary tie for the scan data inputs, on the supplies of the first flop
set tie_low [odb::dbInst_create $block $tie_low_master scan_tie_low]
set tie_low_net [odb::dbNet_create $block scan_tie_low]
[$tie_low findITerm L_LO] connect $tie_low_net
set first_flop [lindex [concat $plain_flops $scan_flops] 0]
foreach pin {VDD VSS} {
  set supply [[$first_flop findITerm $pin] getNet]
  if {$supply ne "NULL"} {
    [$tie_low findITerm $pin] connect $supply
    [$tie_low findITerm $pin] setSpecial
  }
}

# Replace each flop, keeping its name, place and connections
set replaced [dict create]
foreach inst $plain_flops {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$scan_master findMTerm $pin] eq "NULL"} {
      error "scan_replace: $name pin $pin has no match on sg13g2_sdfrbp_1"
    }
    lappend connections $pin $net [$iterm getModNet] [$iterm isSpecial]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && ![$module isTop]} {
    $module addInst $scan_inst
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }

  foreach {pin net mod_net special} $connections {
    set iterm [$scan_inst findITerm $pin]
    $iterm connect $net
    if {$special} {
      $iterm setSpecial
    }
    if {$mod_net ne "NULL" && $mod_net ne ""} {
      $iterm connect $mod_net
    }
  }
  lappend scan_flops $scan_inst
  dict incr replaced $old_master
}
dict for {master count} $replaced {
  puts "scan_replace: $count x $master -> sg13g2_sdfrbp_1"
}

# Tie scan enable to the pad and scan data low until stitching
foreach inst $scan_flops {
  foreach {pin net} [list SCE $scan_en_net SCD $tie_low_net] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}
puts "scan_replace: [llength $scan_flops] scan flops, SCE on [$scan_en_net getName], SCD on scan_tie_low"
