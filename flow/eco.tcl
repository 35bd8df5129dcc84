# Timing ECO on the routed layout

source [file join [file dirname [info script]] layout_setup.tcl]

# Replace every constraint of the session by those of another mode
# Reading one mode's file over the other's leaves behind what only the first sets, such as
# clk_adc, clk_host and their exceptions, or the case value on rst_n that the shift mode holds.
proc use_constraints {sdc} {
    delete_clock -all
    unset_case_analysis [all_inputs]
    set ::env(SDC_FILE) $sdc
    constrain 1
}

# Load under the functional constraints
set functional_sdc $::env(SDC_FILE)
load_stage $::env(ECO_ODB) 1
set block [ord::get_db_block]

# Read the extracted wires of every corner
foreach corner $::env(CORNERS) {
    set spef [string map [list CORNER $corner] $::env(ECO_SPEF)]
    puts "layout: eco: parasitics $spef"
    read_spef -corner $corner $spef
}
report_stage eco_before

# Record every cell as it stands
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Open an incremental global route for the changes below
global_route -start_incremental

# Hold back the early clock branches once more, now on the extracted arrivals of the routed
# tree, which the balance on the estimates before routing misses by up to 0.16 ns. Every hold
# repair follows, so that each mode is repaired on the tree as it is left.
if {[llength $::env(ECO_BALANCE_WINDOWS)] > 0} {
    source [file join [file dirname [info script]] clock_balance.tcl]
    foreach {clock window buffer step} $::env(ECO_BALANCE_WINDOWS) {
        balance_clock_tree $clock $window $buffer $::env(CTS_BALANCE_ROUNDS) {} [expr {$clock eq "clk_core"}] $step
    }
    report_stage eco_balanced
}

# Repair shift hold
# Scan data pins, and the crossings between clk_core and the ADC and host domains that the test
# muxes clock from clk_core, are timed for hold in shift alone. A balance buffer on the host tree
# delays the capture of those crossings, so this repair must come after the balance.
use_constraints $::env(SHIFT_SDC_FILE)
report_stage eco_shift_before
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
report_stage eco_shift_after

# Return to the functional constraints
use_constraints $functional_sdc
report_stage eco_functional_before

# Repair the functional mode
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

# Legalize new and resized cells only
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "layout: eco: [dict size $touched] nets rewired, $removed cells removed"
global_route -end_incremental

# Route again, and repeat antenna repair where long nets moved
detailed_route -bottom_routing_layer $::env(DETAILED_ROUTE_BOTTOM) -top_routing_layer $::env(DETAILED_ROUTE_TOP) \
    -or_seed $::env(ROUTE_SEED) -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt]
    puts "layout: eco: round $round, $antennas antenna violations"
    if {$antennas == 0} break
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -bottom_routing_layer $::env(DETAILED_ROUTE_BOTTOM) -top_routing_layer $::env(DETAILED_ROUTE_TOP) \
        -or_seed $::env(ROUTE_SEED) -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}

# Fill and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage eco
