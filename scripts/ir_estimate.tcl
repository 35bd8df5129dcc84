# Static IR drop estimate at full load

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/floorplan_settings.tcl

set database $::env(DATABASE)
if {[info exists ::env(FULL_LOAD_MW)]} {
    set full_load_mw $::env(FULL_LOAD_MW)
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count $thread_count

foreach lib $typical_libs {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# Spread the cells evenly over the core
# The drop is sized for full-load power spread evenly, so the cells are only placed to
# carry that power and their wiring does not matter.
set placed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        incr placed
    }
}
if {$placed > 0} {
    global_placement -density uniform -skip_io
    detailed_placement
}

# Share full-load power by cell area
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lappend cells [list [$inst getName] $area]
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach cell $cells {
    lassign $cell name area
    set_pdnsim_inst_power -inst $name -power [expr {$full_load_mw * 1e-3 * $area / $cell_area}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isPad] && ![[$inst getMaster] isCore])} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
}
puts [format "ir: %.1f mW over %d cells" $full_load_mw [llength $cells]]

# Feed each net at its pad pins
set failed 0
foreach {net_name volts} [list VDD $supply_voltage VSS 0.0] {
    set sources $report_dir/$net_name.vsrc
    set handle [open $sources w]
    set count 0
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
                continue
            }
            if {[$box getDX] > [ord::microns_to_dbu 30] && [$box getDY] > [ord::microns_to_dbu 30]} {
                continue
            }
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            puts $handle [format "%.3f, %.3f, %.1f, %.3f" $x $y $ring_width $volts]
            incr count
        }
    }
    close $handle
    if {$count != 5} {
        puts "ir: FAIL $net_name has $count pad feeds, not 5"
        set failed 1
        continue
    }
    check_power_grid -net $net_name -error_file $report_dir/$net_name.grid_errors.rpt
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $report_dir/$net_name.voltage.csv

    # Find the worst drop from the pin voltages
    set handle [open $report_dir/$net_name.voltage.csv]
    set worst 0.0
    gets $handle
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        if {![string is double -strict $voltage]} {
            error "ir: cannot read '$line'"
        }
        set drop [expr {$net_name eq "VDD" ? $supply_voltage - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
    }
    close $handle
    set percent [expr {100.0 * $worst / $supply_voltage}]
    set verdict [expr {$percent <= $ir_limit_pct ? "PASS" : "FAIL"}]
    puts [format "ir: %s %s worst drop %.2f mV, %.3f %% of %.2f V (limit %.1f %%)" \
        $verdict $net_name [expr {1000 * $worst}] $percent $supply_voltage $ir_limit_pct]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
}
exit $failed
