# Setup slack by unit at a layout stage

source [file join [file dirname [file dirname [file normalize [info script]]]] flow layout_setup.tcl]
setting UNIT_ODB build/place/place.odb
setting UNIT_TREE_BUILT 0
setting UNIT_REPORT build/checks/unit_slack.txt

# Read the stage with the functional constraints of the grade being laid out
load_stage $::env(UNIT_ODB) $::env(UNIT_TREE_BUILT)
if {$::env(UNIT_TREE_BUILT)} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set period [get_property [get_clocks clk_core] period]

# Name a unit by the module instances on the path, without generate blocks and indices
proc unit_of {name} {
    set unit {}
    foreach part [split $name .] {
        if {[string match u_* $part]} {
            lappend unit [regsub {\[[0-9]+\]} $part {}]
        }
    }
    if {[lindex $unit end] eq "u_cell"} {
        set unit [lrange $unit 0 end-1]
    }
    if {$unit eq {}} {
        return top
    }
    join [lrange $unit 0 3] .
}

# Collect the worst slack of every register and macro input, and of every clock-gate enable,
# by unit
set worst [dict create]
set count [dict create]
set failing [dict create]
set pins [all_registers -data_pins]
set gate_pins {}
foreach cell [get_cells *] {
    if {[get_property $cell is_clock_gate]} {
        lappend gate_pins [get_pins -of_objects $cell -filter "name == GATE"]
    }
}
foreach pin [concat $pins $gate_pins] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set unit [unit_of [regsub {/[^/]*$} [get_full_name $pin] {}]]
    if {[lsearch -exact $gate_pins $pin] >= 0} {
        append unit " (gate enables)"
    }
    dict incr count $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
    if {$slack < 0} {
        dict incr failing $unit
    }
}
if {[dict size $worst] == 0 || [llength $gate_pins] == 0} {
    error "unit slack: no timed register input among [llength $pins] pins, or no clock gate"
}

# Write the table, worst unit first
set lines [list [format "%-58s %7s %8s %9s %8s" unit inputs failing "slack ns" "short by"]]
foreach unit [lsort -command {apply {{a b} {
    expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}
}}} [dict keys $worst]] {
    set slack [dict get $worst $unit]
    set failed [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    set short [expr {$slack < 0 ? [format "%.1f%%" [expr {-100.0 * $slack / $period}]] : "-"}]
    lappend lines [format "%-58s %7d %8d %9.3f %8s" $unit [dict get $count $unit] $failed $slack $short]
}
set text [join $lines \n]
puts "unit slack: $::env(UNIT_ODB) at clk_core $period ns, tree built $::env(UNIT_TREE_BUILT)\n$text"
file mkdir [file dirname $::env(UNIT_REPORT)]
set file [open $::env(UNIT_REPORT) w]
puts $file $text
close $file
