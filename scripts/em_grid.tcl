# Core grid currents at full load

if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] != 1} {
    error "em: give exactly one corner in CORNERS"
}
set corner $::env(CORNERS)
foreach name {EM_ODB EM_SPEF EM_VCD EM_SCOPE EM_DIR EM_INSTANCE_POWER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "em: $name is not set"
    }
}
foreach name {EM_ODB EM_SPEF EM_VCD EM_INSTANCE_POWER} {
    if {![file isfile $::env($name)]} {
        error "em: $name $::env($name) does not exist"
    }
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow layout_setup.tcl]
set out $::env(EM_DIR)
file mkdir $out

# Take the supply voltage from the corner's cell library name (1p32V is 1.32 V)
set cell_library [lindex [dict get $corner_libraries $corner] 0]
if {![regexp {_(\d+)p(\d+)V_} $cell_library -> whole fraction]} {
    error "em: no voltage in $cell_library"
}
set volts $whole.$fraction
puts "em: corner $corner, VDD at $volts V, constraints $::env(SDC_FILE)"

# Read the layout, parasitics and activity
load_stage $::env(EM_ODB) 1
read_spef $::env(EM_SPEF)
puts "em: reading activity from $::env(EM_VCD)"
read_vcd -scope $::env(EM_SCOPE) $::env(EM_VCD)
report_activity_annotation > $out/activity.txt

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set scene [sta::cmd_scene]

proc microns {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}

# Give every instance the power that the power reports compute
# The router's own power engine gave 28% less sequential power than the timer on the same
# inputs, so each instance's power comes from the timer's report (EM_INSTANCE_POWER). A pad's
# power is mostly its output current from IOVDD, and the report gives one figure per cell, so
# its small vdd share cannot be told apart: pads are taken off the core grid.
set instance_power [dict create]
set handle [open $::env(EM_INSTANCE_POWER)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        && [string is double -strict $total]} {
        dict set instance_power [string map {\\ {}} $name] $total
    }
}
close $handle
if {[dict size $instance_power] == 0} {
    error "em: no instance rows in $::env(EM_INSTANCE_POWER)"
}
set sums [dict create total 0.0 macro 0.0 pad 0.0]
set srams {}
set pads 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set key [string map {\\ {}} $name]
    if {[$master isPad]} {
        if {[dict exists $instance_power $key]} {
            dict set sums pad [expr {[dict get $sums pad] + [dict get $instance_power $key]}]
            dict set sums total [expr {[dict get $sums total] + [dict get $instance_power $key]}]
        }
        set_pdnsim_inst_power -inst $name -power 0.0
        incr pads
        continue
    }
    if {![dict exists $instance_power $key]} {
        # Fill, tap and decap cells and the bond pads, pad fillers and corners, which the
        # power reports leave out as they have no model, are not in the logic netlist; any
        # other cell must be
        set signal 0
        if {[regexp {^(bondpad_|sg13g2_Filler|sg13g2_Corner)} [$master getName]]} {
            set_pdnsim_inst_power -inst $name -power 0.0
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {$signal} {
            lappend missing $name
        }
        set_pdnsim_inst_power -inst $name -power 0.0
        continue
    }
    set watts [dict get $instance_power $key]
    set_pdnsim_inst_power -inst $name -power $watts
    dict set sums total [expr {[dict get $sums total] + $watts}]
    if {[$master isBlock]} {
        dict set sums macro [expr {[dict get $sums macro] + $watts}]
        lappend srams [$master getName] $name $watts
    }
}
if {[llength $missing] > 0} {
    error "em: [llength $missing] cells with signal pins have no power row, such as [lrange $missing 0 4]"
}
set handle [open $out/power.txt w]
puts $handle "corner $corner"
puts $handle "volts $volts"
foreach group {total macro pad} {
    puts $handle [format "group %s %.6e" $group [dict get $sums $group]]
}
foreach {master name watts} $srams {
    puts $handle [format "sram %s %s %.6e" $master $name $watts]
}
puts $handle "pads_left_out $pads"
close $handle
puts "em: $pads pad cells taken off the core grid"

# Feed each net at its supply pads
# Each pad strap ends in a pin over its pad, at most 30 um long. The bond pad shapes of the
# same port are larger and are left out.
set feed_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
set limit [expr {30 * $dbu}]
set failed 0
foreach {net_name net_volts} [list VDD $volts VSS 0.0] {
    set pad_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [dict get $feed_masters $net_name]} {
            incr pad_count
        }
    }
    set sources $out/$net_name.vsrc
    set handle [open $sources w]
    set count 0
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
                continue
            }
            if {[$box getDX] > $limit && [$box getDY] > $limit} {
                continue
            }
            set size [expr {min([$box getDX], [$box getDY])}]
            puts $handle [format "%s, %s, %s, %.3f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [microns $size] $net_volts]
            incr count
        }
    }
    close $handle
    if {$count == 0 || $count != $pad_count} {
        puts "em: FAIL $net_name has $count pad feeds for $pad_count supply pads"
        set failed 1
        continue
    }
    puts "em: $net_name fed at $count pads"

    # Solve the net
    check_power_grid -net $net_name -error_file $out/$net_name.grid_errors.rpt
    set_pdnsim_net_voltage -net $net_name -voltage $net_volts -corner $corner
    analyze_power_grid -net $net_name -corner $corner -vsrc $sources -enable_em \
        -em_outfile $out/$net_name.em.csv -voltage_file $out/$net_name.voltage.csv

    # Write the net's shapes, which give each wire piece its width and each via its cuts
    set handle [open $out/$net_name.shapes.txt w]
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                puts $handle "wire [[$shape getTechLayer] getName] [microns [$shape xMin]] [microns [$shape yMin]]\
                    [microns [$shape xMax]] [microns [$shape yMax]] grid"
                continue
            }
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            set origin [$shape getViaXY]
            set cuts 0
            set cut_layer ""
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                set x0 [microns [expr {[$box xMin] + [lindex $origin 0]}]]
                set y0 [microns [expr {[$box yMin] + [lindex $origin 1]}]]
                set x1 [microns [expr {[$box xMax] + [lindex $origin 0]}]]
                set y1 [microns [expr {[$box yMax] + [lindex $origin 1]}]]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$layer getName]
                } else {
                    puts $handle "wire [$layer getName] $x0 $y0 $x1 $y1 via"
                }
            }
            puts $handle "via $cut_layer $cuts [microns [$shape xMin]] [microns [$shape yMin]]\
                [microns [$shape xMax]] [microns [$shape yMax]] [$via getName]"
        }
    }

    # Add the pin shapes of the cells on the net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box isVia] || [[$box getTechLayer] getType] ne "ROUTING"} {
                    continue
                }
                set corners {}
                foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    set point [odb::new_Point $x $y]
                    $transform apply $point
                    lappend corners [$point x] [$point y]
                }
                lassign $corners x0 y0 x1 y1
                puts $handle "wire [[$box getTechLayer] getName] [microns [expr {min($x0, $x1)}]]\
                    [microns [expr {min($y0, $y1)}]] [microns [expr {max($x0, $x1)}]]\
                    [microns [expr {max($y0, $y1)}]] pin [$inst getName]"
            }
        }
    }
    close $handle
    puts "em: $net_name solved, currents in $out/$net_name.em.csv"
}
exit $failed
