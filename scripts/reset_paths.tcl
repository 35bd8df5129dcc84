# Paths through clear arcs from reset sources

# Read one corner only: cells, pads and SRAMs
set corner $::env(RESET_CORNER)
source [file join [file dirname [file normalize [info script]]] corner_libraries.tcl]
read_corner_libraries $corner $::env(RESET_MACROS) {reset paths}

foreach input [list $::env(RESET_NETLIST) $::env(RESET_SDC) $::env(RESET_SPEF)] {
    if {![file exists $input]} {
        error "reset paths: no $input"
    }
}
read_verilog $::env(RESET_NETLIST)
link_design dpp_chip
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESET_SPEF)
report_parasitic_annotation

proc cell_of {pin} {
    get_cells -of_objects $pin
}

# Walk back from a reset pin through buffers, inverters and delay cells to the cell that drives
# its tree
proc tree_driver {pin} {
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        set driver ""
        foreach candidate [get_pins -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [lindex [get_ports -quiet -of_objects $net] 0]
        }
        set instance [cell_of $driver]
        if {!([get_property $instance is_buffer] || [get_property $instance is_inverter])} {
            return $driver
        }
        set pin [lindex [get_pins -of_objects $instance -filter "direction == input"] 0]
    }
    return ""
}

# Name the reset source behind a driver pin: the rst_n pad, a reset synchronizer's output, or the
# gate that merges rst_n with a domain reset pulse at a synchronizer's input
set domains {core adc host frontend datapath link}

proc source_name {driver} {
    if {$driver eq ""} {
        return none
    }
    set name [get_full_name $driver]
    if {$name eq "u_pad_rst_n/p2c"} {
        return rst_n
    }
    if {[regexp {^u_core\.u_(\w+)_reset_sync\.(.*)/\w+$} $name - domain rest] && $domain in $::domains} {
        if {$rest eq "u_bypass"} {
            return $domain
        }
        return "$domain request"
    }
    if {[string match sg13g2_tie* [get_property [cell_of $driver] ref_name]]} {
        return none
    }
    return "other $name"
}

# Group every flop by the source of its reset
set reset_pins [get_pins -hierarchical */RESET_B]
if {[llength $reset_pins] == 0} {
    error "reset paths: no RESET_B pin in the netlist"
}
set source_of [dict create]
set outputs_of [dict create]
set source_pin [dict create]
foreach pin $reset_pins {
    set instance [cell_of $pin]
    set driver [tree_driver $pin]
    set source [source_name $driver]
    dict set source_of [get_full_name $instance] $source
    if {$source eq "none"} {
        continue
    }
    dict set source_pin $source $driver
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        dict lappend outputs_of $source $output
    }
}
puts "reset paths: [llength $reset_pins] reset pins, sources: [lsort [dict keys $outputs_of]]"
foreach source [dict keys $outputs_of] {
    if {[string match other* $source]} {
        error "reset paths: a reset tree starts at no known source, $source"
    }
}
foreach source [concat rst_n $domains] {
    if {![dict exists $outputs_of $source]} {
        error "reset paths: no flop is reset by $source"
    }
}

# Find the flops behind a clock gate, through clock buffers and further gates
proc gated_flops {instance} {
    set flops {}
    set queue [get_pins -of_objects $instance -filter "direction == output"]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set pin [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set net [get_nets -of_objects $pin]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [cell_of $load]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[get_property $load is_register_clock] && ![string match sg13g2_dl* [get_property $cell ref_name]]} {
                lappend flops [get_full_name $cell]
            }
        }
    }
    return $flops
}

set sram_cells [dict create]
foreach instance [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    dict set sram_cells [get_full_name $instance] 1
}

# Reset sources that must all assert for an endpoint cell to be held in reset: its own reset, the
# resets of the flops behind a clock gate, or those of the flops in an SRAM's input cone
set cell_resets [dict create]

proc endpoint_resets {instance} {
    set name [get_full_name $instance]
    if {[dict exists $::cell_resets $name]} {
        return [dict get $::cell_resets $name]
    }
    if {[get_property $instance is_clock_gate]} {
        set flops [gated_flops $instance]
    } elseif {[string match RM_IHPSG13_* [get_property $instance ref_name]]} {
        set inputs [get_pins -of_objects $instance -filter "direction == input"]
        set flops {}
        foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
            if {[dict exists $::source_of [get_full_name $cell]]} {
                lappend flops [get_full_name $cell]
            }
        }
    } else {
        set flops [list $name]
    }
    set sources {}
    foreach flop [lsort -unique $flops] {
        if {[dict exists $::source_of $flop]} {
            lappend sources [dict get $::source_of $flop]
        } elseif {[dict exists $::sram_cells $flop]} {
            # An SRAM has no reset: the check looks up which resets discard its words
            lappend sources "sram=$flop"
        } else {
            lappend sources none
        }
    }
    if {[llength $flops] == 0} {
        set sources none
    }
    set sources [lsort -unique $sources]
    dict set ::cell_resets $name $sources
    return $sources
}

# Trace the SRAMs' input cones before the clear arcs are on, which would carry the cones on
# through every reset tree
foreach instance [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    puts "reset paths: [get_full_name $instance] waits on [endpoint_resets $instance]"
}

proc endpoint_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set instance [cell_of $pin]
    set lib_pin [get_property $pin lib_pin_name]
    if {[get_property $instance is_clock_gate]} {
        return gate
    }
    if {[string match RM_IHPSG13_* [get_property $instance ref_name]]} {
        return sram
    }
    if {$lib_pin in {RESET_B SET_B}} {
        return reset
    }
    if {[string match sg13g2_dl* [get_property $instance ref_name]]} {
        return lockup
    }
    if {$lib_pin in {SCD SCE}} {
        return scan
    }
    if {[llength [get_pins -of_objects $instance -filter "is_register_clock == 1"]] > 0} {
        return flop
    }
    return open
}

proc clock_name {end property} {
    set clock [get_property $end $property]
    expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
}

# Time the clear and preset arcs. The self-test leaves them off and must then find no path.
set sta_preset_clear_arcs_enabled $::env(RESET_CLEAR_ARCS)
puts "reset paths: clear and preset arcs [expr {$sta_preset_clear_arcs_enabled ? {on} : {off}}]"

# Find the last clear or preset arc on a path: a flop's output right after its own reset pin
proc last_clear_arc {points} {
    set found ""
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        if {$previous ne "" && ![get_property $pin is_port] && ![get_property $previous is_port]
            && [get_property $previous lib_pin_name] in {RESET_B SET_B}
            && [get_full_name [cell_of $previous]] eq [get_full_name [cell_of $pin]]} {
            set found [get_full_name [cell_of $pin]]
        }
        set previous $pin
    }
    return $found
}

# Record the worst path to each endpoint of a query whose last clear arc is at a flop that the
# wanted source resets
proc collect {launch wanted delay ends} {
    set kept 0
    foreach end $ends {
        set clear_flop [last_clear_arc [get_property $end points]]
        if {$clear_flop eq ""} continue
        set source [dict get $::source_of $clear_flop]
        if {$wanted ne "" && $source ne $wanted} continue
        set endpoint [get_property $end endpoint]
        set kind [endpoint_kind $endpoint]
        set resets none
        if {$kind ne "port"} {
            set resets [endpoint_resets [cell_of $endpoint]]
        }
        lappend ::rows [join [list $launch $source $delay \
            [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
            $clear_flop [get_full_name $endpoint] $kind [join $resets ,] [clock_name $end startpoint_clock] \
            [clock_name $end endpoint_clock]] \t]
        incr kept
    }
    return $kept
}

set path_limit 200000

proc find_ends {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count $::path_limit \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] >= $::path_limit} {
        error "reset paths: a query reached the limit of $::path_limit paths"
    }
    return $ends
}

# Paths launched by a clock through each source, setup and hold
set rows {}
foreach source [lsort [dict keys $outputs_of]] {
    if {$source eq "rst_n"} continue
    foreach delay {max min} {
        set ends [find_ends $delay -from [all_clocks] -through [dict get $source_pin $source] \
            -through [dict get $outputs_of $source]]
        set kept [collect clock $source $delay $ends]
        puts "reset paths: $source $delay from a clock, [llength $ends] endpoints, $kept through its own clear arcs"
    }
}

# Paths from the rst_n pad through any clear arc. Hold is not timed from rst_n.
set all_outputs {}
dict for {source outputs} $outputs_of {
    lappend all_outputs {*}$outputs
}
set ends [find_ends max -from [get_ports rst_n] -through $all_outputs]
set kept [collect rst_n "" max $ends]
puts "reset paths: rst_n max from the pad, [llength $ends] endpoints, $kept through clear arcs"

# Write the rows with a closing count, so that a cut file can be told apart
set file [open $::env(RESET_ROWS).part w]
set periods {}
foreach clock [all_clocks] {
    lappend periods "[get_name $clock]=[format %.3f [get_property $clock period]]"
}
# Sort by name, so that the line does not follow the order of the clocks in memory
set periods [lsort $periods]
puts $file "# corner $corner constraints $::env(RESET_SDC) clear_arcs $::env(RESET_CLEAR_ARCS) clocks [join $periods ,]"
puts $file [join {launch source delay slack startpoint clear_flop endpoint kind endpoint_resets startpoint_clock \
    endpoint_clock} \t]
foreach row $rows {
    puts $file $row
}
puts $file "# rows [llength $rows]"
close $file
file rename -force $::env(RESET_ROWS).part $::env(RESET_ROWS)
puts "reset paths: wrote [llength $rows] rows to $::env(RESET_ROWS)"
