# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

namespace eval scan {
  proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }

  # Name the clock tree of a clock pin by walking back through buffers, inverters and
  # clock gates to the first other driver (a test clock mux or a pad)
  proc clock_tree {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return "unconnected"
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
          return "port [$bterm getName] $inverted"
        }
        return "undriven [plain_name $net]"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set iterm [$inst findITerm A]
      } elseif {[regexp {^sg13g2_inv} $master]} {
        set iterm [$inst findITerm A]
        set inverted [expr {!$inverted}]
      } elseif {[regexp {lgcp} $master]} {
        set iterm [$inst findITerm CLK]
      } else {
        return "[plain_name $inst] $inverted"
      }
    }
    error "scan_stitch: clock path too deep at [plain_name $iterm]"
  }

  # Match the first stage of a synchronizer (register stage1 of dpp_sync or dpp_reset_sync)
  proc is_sync_first_stage {inst} {
    set leaf [lindex [split [plain_name $inst] .] end]
    regsub {\$.*$} $leaf "" leaf
    regsub {(\[\d+\])+$} $leaf "" leaf
    regsub {_reg$} $leaf "" leaf
    set module [$inst getModule]
    if {$module ne "NULL" && ![$module isTop]} {
      return [expr {$leaf eq "stage1" && [regexp {^dpp_(reset_)?sync} [$module getName]]}]
    }
    return [expr {$leaf eq "stage1"}]
  }

  # Order flops in horizontal bands, alternating direction from band to band
  proc serpentine {flops positions} {
    set count [llength $flops]
    set bands [expr {max(1, round(sqrt($count / 3.0)))}]
    set y_values {}
    foreach inst $flops {
      lappend y_values [lindex [dict get $positions $inst] 1]
    }
    set y_low [tcl::mathfunc::min {*}$y_values]
    set y_span [expr {[tcl::mathfunc::max {*}$y_values] - $y_low + 1}]

    set keyed {}
    foreach inst $flops {
      lassign [dict get $positions $inst] x y
      set band [expr {($y - $y_low) * $bands / $y_span}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
    return $ordered
  }
}

# Index instances by name without escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [scan::plain_name $inst] $inst
}

# Find scan inputs and outputs
set scan_in_pads {}
set scan_in_nets {}
set scan_in_places {}
set scan_out_pins {}
set scan_out_places {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < 4} {
    set pad_name "gen_adc_a\[$chain\].u_pad"
  } else {
    set pad_name "gen_adc_b\[[expr {$chain - 4}]\].u_pad"
  }
  if {![dict exists $by_name $pad_name]} {
    error "scan_stitch: no scan input pad $pad_name"
  }
  set pad [dict get $by_name $pad_name]
  set net [[$pad findITerm p2c] getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: $pad_name/p2c drives no net"
  }
  lappend scan_in_pads $pad_name
  lappend scan_in_nets $net
  lappend scan_in_places [scan::center $pad]

  set matches {}
  foreach name [lsearch -all -inline -glob [dict keys $by_name] "*gen_scan_out\\\[$chain\\\]*u_scan_out*"] {
    if {[string match sg13g2_mux2* [[[dict get $by_name $name] getMaster] getName]]} {
      lappend matches $name
    }
  }
  if {[llength $matches] != 1} {
    error "scan_stitch: [llength $matches] scan output muxes for chain $chain"
  }
  set mux [dict get $by_name [lindex $matches 0]]
  lappend scan_out_pins [$mux findITerm A1]
  lappend scan_out_places [scan::center $mux]
}

# Collect the scan flops by clock tree
set positions [dict create]
set trees [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [scan::plain_name $inst] is not placed; run a global placement first"
  }
  dict set positions $inst [scan::center $inst]
  dict lappend trees [scan::clock_tree [$inst findITerm CLK]] $inst
}
set flop_count [dict size $positions]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops"
}
puts "scan_stitch: $flop_count scan flops on [dict size $trees] clock trees"

# Order each tree and cut it into one slice per chain. Every chain starts on the ADC tree, so
# that its scan input from an ADC pin meets a flop of that pin's own clock in operation, then
# runs through the core tree and ends on the host tree.
set tree_rank [list u_core.u_adc_clock_mux.u_cell u_pad_clk_core u_core.u_host_clock_mux.u_cell]
set tree_order [lsort -integer -index 1 [lmap {tree flops} $trees {
  set rank [lsearch -exact $tree_rank [lindex $tree 0]]
  if {$rank < 0} {
    error "scan_stitch: clock tree [lindex $tree 0] has no place in the chain order"
  }
  list $tree $rank
}]]
set pieces [lrepeat $chain_count {}]
foreach item $tree_order {
  set tree [lindex $item 0]
  set flops [scan::serpentine [dict get $trees $tree] $positions]
  set count [llength $flops]
  puts "scan_stitch:   [format %6d $count] flops on [lindex $tree 0]"
  set start 0
  for {set piece 0} {$piece < $chain_count} {incr piece} {
    set length [expr {$count / $chain_count + ($piece < $count % $chain_count)}]
    foreach inst [lrange $flops $start [expr {$start + $length - 1}]] {
      dict set tree_of $inst $tree
    }
    lset pieces $piece [concat [lindex $pieces $piece] [lrange $flops $start [expr {$start + $length - 1}]]]
    incr start $length
  }
}

# Give each chain the piece with the shortest ends, kept in tree order
set cost [dict create]
for {set piece 0} {$piece < $chain_count} {incr piece} {
  set first [dict get $positions [lindex $pieces $piece 0]]
  set last [dict get $positions [lindex $pieces $piece end]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in [lindex $scan_in_places $chain]
    set out [lindex $scan_out_places $chain]
    set forward [expr {[scan::distance $in $first] + [scan::distance $last $out]}]
    dict set cost $piece $chain $forward
    dict set reversed $piece $chain 0
  }
}

# Solve the assignment exactly over subsets of pieces
set best [dict create 0 [list 0 {}]]
for {set mask 0} {$mask < (1 << $chain_count)} {incr mask} {
  if {![dict exists $best $mask]} {
    continue
  }
  lassign [dict get $best $mask] total assigned
  set chain [llength $assigned]
  for {set piece 0} {$piece < $chain_count} {incr piece} {
    if {$mask & (1 << $piece)} {
      continue
    }
    set next [expr {$mask | (1 << $piece)}]
    set next_total [expr {$total + [dict get $cost $piece $chain]}]
    if {![dict exists $best $next] || $next_total < [lindex [dict get $best $next] 0]} {
      dict set best $next [list $next_total [concat $assigned $piece]]
    }
  }
}
set assignment [lindex [dict get $best [expr {(1 << $chain_count) - 1}]] 1]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set piece [lindex $assignment $chain]
  set flops [lindex $pieces $piece]
  if {[dict get $reversed $piece $chain]} {
    set flops [lreverse $flops]
  }
  lappend chains $flops
}

# Keep synchronizer first stages off the chain ends and off the ends of each tree's part of a
# chain, where a lockup latch follows
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  for {set end [expr {[llength $flops] - 1}]} {$end >= 0} {incr end -1} {
    set last [lindex $flops $end]
    set tree [dict get $tree_of $last]
    if {$end < [llength $flops] - 1 && [dict get $tree_of [lindex $flops [expr {$end + 1}]]] eq $tree} {
      continue
    }
    if {![scan::is_sync_first_stage $last]} {
      continue
    }
    set swap -1
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $flops $index]
      if {[dict get $tree_of $inst] ne $tree} {
        break
      }
      if {![scan::is_sync_first_stage $inst]} {
        set swap $index
        break
      }
    }
    if {$swap < 0} {
      error "scan_stitch: chain $chain can only leave [lindex $tree 0] on a synchronizer first stage"
    }
    set moved [lindex $flops $swap]
    set flops [linsert [lreplace $flops $swap $swap] $end $moved]
    puts "scan_stitch: chain $chain left [lindex $tree 0] on [scan::plain_name $last]; moved [scan::plain_name $moved] after it"
  }
  lset chains $chain $flops
}

# Masters for the lockup latches
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_high_master [$db findMaster sg13g2_tiehi]
if {$latch_master eq "NULL" || $tie_high_master eq "NULL"} {
  error "scan_stitch: sg13g2_dllrq_1 or sg13g2_tiehi is not loaded"
}

# Wire the chains
set old_tie_nets {}
set report {}
set total_latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set latches 0
  set wire 0
  set place [lindex $scan_in_places $chain]
  set data_net [lindex $scan_in_nets $chain]
  set previous ""

  foreach inst $flops {
    set scan_in [$inst findITerm SCD]
    set old_net [$scan_in getNet]
    if {$old_net ne "NULL"} {
      dict set old_tie_nets $old_net 1
    }

    # Hold the data of the previous tree in a latch open while its clock is low
    if {$previous ne "" && [dict get $tree_of $previous] ne [dict get $tree_of $inst]} {
      set name "scan_lockup_${chain}_$latches"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_high_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_high"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $data_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [dict get $positions $previous] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        foreach pin {VDD VSS} {
          set supply [[$previous findITerm $pin] getNet]
          if {$supply ne "NULL"} {
            [$cell findITerm $pin] connect $supply
            [$cell findITerm $pin] setSpecial
          }
        }
      }
      $latch setDoNotTouch 1
      set data_net $latch_net
      incr latches
    }

    scan::connect_pin $scan_in $data_net
    set wire [expr {$wire + [scan::distance $place [dict get $positions $inst]]}]
    set place [dict get $positions $inst]

    set q [$inst findITerm Q]
    set data_net [$q getNet]
    if {$data_net eq "NULL"} {
      set data_net [odb::dbNet_create $block "scan_chain${chain}_[scan::plain_name $inst]"]
      $q connect $data_net
    }
    set previous $inst
  }

  set scan_out [lindex $scan_out_pins $chain]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    dict set old_tie_nets $old_net 1
  }
  scan::connect_pin $scan_out $data_net
  set wire [expr {$wire + [scan::distance $place [lindex $scan_out_places $chain]]}]

  set length [llength $flops]
  set wire_um [expr {[$block dbuToMicrons $wire]}]
  incr total_latches $latches
  lappend report [list $chain $length $latches [format %.0f $wire_um] \
    [lindex $scan_in_pads $chain] \
    [scan::plain_name [$scan_out getInst]] \
    [scan::plain_name [lindex $flops 0]] [scan::plain_name [lindex $flops end]]]
  puts "scan_stitch: chain $chain, $length flops, $latches lockup latches, [format %.0f $wire_um] um"
}

# Remove the ties, and any buffers that placement put behind them, once they drive nothing
set pending [dict keys $old_tie_nets]
set removed [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $removed $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(tie|buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        lappend pending $input_net
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  dict set removed $net 1
}
set leftover [$block findNet scan_tie_low]
if {$leftover ne "NULL"} {
  error "scan_stitch: scan_tie_low still drives [expr {[llength [$leftover getITerms]] - 1}] pins"
}

# Check the balance
set lengths [lmap line $report {lindex $line 1}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 0.1 * $longest} {
  error "scan_stitch: chains of $shortest to $longest flops differ by more than 10%"
}

# Write the chain report
if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set report_file $::env(SCAN_CHAIN_REPORT)
} else {
  set report_file build/scan/chains.txt
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "# chain length lockup_latches wire_um scan_in_pad scan_out_mux first_flop last_flop"
foreach line $report {
  puts $channel [join $line " "]
}
close $channel
puts "scan_stitch: $chain_count chains of $shortest to $longest flops, $total_latches lockup latches; report in $report_file"
