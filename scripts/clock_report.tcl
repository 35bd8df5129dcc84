# Clock tree figures of one corner

# Take one corner per session, because with several loaded the latencies mix between corners
if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] != 1} {
    error "clock: give exactly one corner in CORNERS, not '[expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]'"
}
set corner $::env(CORNERS)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow layout_setup.tcl]
setting CLOCK_ODB build/finish/final.odb
setting CLOCK_SPEF [file join [file dirname $::env(CLOCK_ODB)] final_$corner.spef]

# Read the routed design with propagated clocks
load_stage $::env(CLOCK_ODB) 1
if {![file exists $::env(CLOCK_SPEF)]} {
    error "clock: no parasitics $::env(CLOCK_SPEF)"
}
read_spef $::env(CLOCK_SPEF)
puts "clock: corner $corner, parasitics $::env(CLOCK_SPEF)"

proc clock_names {pin} {
    lmap clock [get_property $pin clocks] {get_name $clock}
}

# Late arrival of the rising clock edge, which fails on an untimed pin
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock: no clock arrival at [get_full_name $pin] ($value)"
    }
    return $value
}

# Walk up through buffers and inverters to the clock gate that feeds a pin, if any
proc feeding_gate {pin} {
    while {1} {
        set net [get_property $pin net]
        if {$net eq ""} {
            return ""
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set instance [get_property $driver instance]
        if {[get_property $instance is_clock_gate]} {
            return [get_full_name $instance]
        }
        if {!([get_property $instance is_buffer] || [get_property $instance is_inverter])} {
            return ""
        }
        set pin [get_pins -of_objects $instance -filter "direction == input"]
    }
}

proc ns {value} {
    format %.3f $value
}

# Quote a CSV field that holds a comma or a quote
proc csv_row {fields} {
    join [lmap field $fields {
        if {[regexp {[,"]} $field]} {
            string cat \" [string map {\" \"\"} $field] \"
        } else {
            set field
        }
    }] ,
}

# Collect sink clock pins by clock
set sinks [dict create]
set gate_sinks [dict create]
set unclocked 0
set multiple 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set clocks [clock_names $pin]
    if {[llength $clocks] == 0} {
        incr unclocked
        continue
    }
    if {[llength $clocks] > 1} {
        incr multiple
    }
    set instance [get_property $pin instance]
    set kind register
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
        set kind macro
    }
    set time [arrival $pin]
    foreach clock $clocks {
        dict lappend sinks $clock [list [get_full_name $pin] $kind $time]
    }
    set gate [feeding_gate $pin]
    if {$gate ne ""} {
        dict incr gate_sinks $gate
    }
}
puts "clock: [dict size $sinks] clocks reach sinks, $unclocked register clock pins see no clock"
if {$multiple > 0} {
    puts "clock: $multiple sink pins see more than one clock and take the latest arrival of them"
}

# Collect clock gates with the clock arrival and the worst enable setup slack
set gates [dict create]
set idle_gates 0
foreach instance [get_cells -hierarchical -filter "is_clock_gate == 1"] {
    set name [get_full_name $instance]
    set clock_pin ""
    set enable_pin ""
    set enable_slack ""
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            set clock_pin $pin
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6
            && ($enable_slack eq "" || $slack < $enable_slack)} {
            set enable_slack $slack
            set enable_pin [get_name $pin]
        }
    }
    if {$clock_pin eq ""} {
        error "clock: gate $name has no clock pin"
    }
    if {$enable_slack eq ""} {
        error "clock: gate $name has no timed enable pin"
    }
    set time [arrival $clock_pin]
    set count [expr {[dict exists $gate_sinks $name] ? [dict get $gate_sinks $name] : 0}]
    if {[llength [clock_names $clock_pin]] == 0} {
        incr idle_gates
    }
    foreach clock [clock_names $clock_pin] {
        dict lappend gates $clock [list $name $time $enable_pin $enable_slack $count]
    }
}
if {$idle_gates > 0} {
    puts "clock: $idle_gates clock gates see no clock and are left out"
}

# Find the arrival at the input pad of each clock port
proc pad_arrival {clock} {
    set latest ""
    foreach source [get_property $clock sources] {
        if {![get_property $source is_port]} {
            continue
        }
        set net [get_nets -of_objects [get_ports [get_full_name $source]]]
        foreach pin [get_pins -of_objects $net] {
            if {[string match sg13g2_IOPad* [get_property [get_property $pin instance] ref_name]]} {
                set time [get_property $pin arrival_max_rise]
                if {$latest eq "" || $time > $latest} {
                    set latest $time
                }
            }
        }
    }
    return $latest
}

# Work out the figures of each clock
set columns {corner clock period_ns sinks register_sinks macro_sinks insertion_min_ns insertion_max_ns
    insertion_mean_ns skew_ns register_skew_ns pad_arrival_ns clock_gates worst_gate_enable_slack_ns
    earliest_sink latest_sink}
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks $name]} {
        if {[get_property $clock is_generated] || [get_property $clock is_virtual]} {
            puts "clock: $name has no sinks and is left out"
            continue
        }
        error "clock: $name reaches no sink clock pin"
    }
    set all {}
    set registers {}
    set macros 0
    foreach sink [dict get $sinks $name] {
        lassign $sink pin kind time
        lappend all $time
        if {$kind eq "register"} {
            lappend registers $time
        } else {
            incr macros
        }
    }
    set order [lsort -real -indices $all]
    set sink_list [dict get $sinks $name]
    set earliest [lindex $sink_list [lindex $order 0] 0]
    set latest [lindex $sink_list [lindex $order end] 0]
    set minimum [lindex $all [lindex $order 0]]
    set maximum [lindex $all [lindex $order end]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set register_skew ""
    if {[llength $registers] > 0} {
        set register_skew [ns [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    }
    set pad [pad_arrival $clock]
    if {$pad ne ""} {
        set pad [ns $pad]
    }
    set clock_gates [expr {[dict exists $gates $name] ? [dict get $gates $name] : {}}]
    set worst_enable ""
    foreach gate $clock_gates {
        set slack [lindex $gate 3]
        if {$worst_enable eq "" || $slack < $worst_enable} {
            set worst_enable $slack
        }
    }
    if {$worst_enable ne ""} {
        set worst_enable [ns $worst_enable]
    }
    lappend rows [list $corner $name [ns [get_property $clock period]] [llength $all] [llength $registers] $macros \
        [ns $minimum] [ns $maximum] [ns $mean] [ns [expr {$maximum - $minimum}]] $register_skew $pad \
        [llength $clock_gates] $worst_enable $earliest $latest]
}
if {[llength $rows] == 0} {
    error "clock: no clock has sinks"
}

# Write the CSV files
set results $::env(RESULTS_DIR)
set file [open $results/clock_$corner.csv w]
puts $file [join $columns ,]
foreach row $rows {
    puts $file [csv_row $row]
}
close $file
puts "clock: wrote $results/clock_$corner.csv"

set file [open $results/clock_gates_$corner.csv w]
puts $file "corner,clock,gate,clock_arrival_ns,enable_pin,enable_setup_slack_ns,sinks"
foreach row $rows {
    set clock [lindex $row 1]
    if {![dict exists $gates $clock]} {
        continue
    }
    foreach gate [lsort -real -index 3 [dict get $gates $clock]] {
        lassign $gate name time pin slack count
        puts $file [csv_row [list $corner $clock $name [ns $time] $pin [ns $slack] $count]]
    }
}
close $file
puts "clock: wrote $results/clock_gates_$corner.csv"

# Print the tables
set text "Clock tree at the $corner corner (ns)\n\n"
set format "%-10s %7s %9s %7s %7s %7s %7s %7s %7s %6s %8s\n"
append text [format $format Clock Period Sinks Min Max Mean Skew RegSkew Pad Gates EnSlack]
foreach row $rows {
    lassign $row - name period count register_count macros minimum maximum mean skew register_skew pad gate_count worst_enable
    append text [format $format $name $period "$register_count+$macros" $minimum $maximum $mean $skew \
        $register_skew $pad $gate_count $worst_enable]
}
append text "
Insertion delays are late arrivals of the rising edge at each sink clock pin, counted from the clock
edge at its source, so any source latency is included. Sinks are given as registers+macros. Pad is the
arrival at the clock input pad, which is part of every insertion delay. EnSlack is the worst setup slack
on any clock gate enable of the clock. A gate's Sinks counts the sink pins whose nearest clock gate
upstream it is.
"
foreach row $rows {
    lassign $row - name
    append text "$name earliest sink [lindex $row end-1], latest [lindex $row end]\n"
}
foreach row $rows {
    set clock [lindex $row 1]
    if {![dict exists $gates $clock]} {
        continue
    }
    append text "\nClock gates of $clock by enable slack (ns)\n\n"
    set width [tcl::mathfunc::max 4 {*}[lmap gate [dict get $gates $clock] {string length [lindex $gate 0]}]]
    append text [format "%-*s %8s %8s %6s\n" $width Gate Arrival EnSlack Sinks]
    foreach gate [lsort -real -index 3 [dict get $gates $clock]] {
        lassign $gate name time pin slack count
        append text [format "%-*s %8s %8s %6d\n" $width $name [ns $time] [ns $slack] $count]
    }
}
puts $text
set file [open $::env(REPORTS_DIR)/clock_$corner.rpt w]
puts -nonewline $file $text
close $file
puts "clock: wrote $::env(REPORTS_DIR)/clock_$corner.rpt"
