# Clock tree balance

# The tree builder balances the branches behind clock gates against the free-running ones
# only coarsely, so the earliest registers are held back here by buffers in front of the
# highest tree cell whose whole branch is early. A branch that holds early and late sinks
# is split further down, and at a leaf the early sinks get a buffer of their own. Arrivals
# are the latest over the loaded corners.
namespace eval clock_balance {
    variable parent
    variable children
    variable sinks_of
    variable input_of
    variable hold_macros 1

    proc clock_sinks {clock} {
        set sinks {}
        foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
            set names [lmap item [get_property $pin clocks] {get_name $item}]
            if {[lsearch -exact $names $clock] < 0} continue
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "clock balance: no arrival at [get_full_name $pin]"
            }
            lappend sinks [list $pin $arrival]
        }
        return $sinks
    }

    # Walk from a sink up through buffers, inverters, gates and muxes, recording the tree
    proc walk {sink} {
        variable parent
        variable children
        variable sinks_of
        variable input_of
        set pin $sink
        set below ""
        while {1} {
            set net [get_property $pin net]
            if {$net eq ""} break
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set instance [get_property $driver instance]
            set name [get_full_name $instance]
            if {[string match sg13g2_IOPad* [get_property $instance ref_name]]} break
            if {$below eq ""} {
                dict lappend sinks_of $name $sink
            } elseif {![dict exists $children $name] || [lsearch -exact [dict get $children $name] $below] < 0} {
                dict lappend children $name $below
                dict set parent $below $name
            }
            if {[get_property $instance is_clock_gate]} {
                set pin [get_pins -of_objects $instance -filter "name == CLK"]
            } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
                set pin [get_pins -of_objects $instance -filter "direction == input"]
            } else {
                set pin [get_pins -of_objects $instance -filter "name == A0"]
                if {$pin eq ""} break
            }
            dict set input_of $name $pin
            if {[dict exists $parent $name]} break
            set below $name
        }
    }

    # Earliest and latest sink under a tree cell
    proc span {name arrivals} {
        variable children
        variable sinks_of
        set low 1e9
        set high -1e9
        if {[dict exists $sinks_of $name]} {
            foreach pin [dict get $sinks_of $name] {
                set arrival [dict get $arrivals [get_full_name $pin]]
                set low [expr {min($low, $arrival)}]
                set high [expr {max($high, $arrival)}]
            }
        }
        if {[dict exists $children $name]} {
            foreach child [dict get $children $name] {
                lassign [span $child $arrivals] child_low child_high
                set low [expr {min($low, $child_low)}]
                set high [expr {max($high, $child_high)}]
            }
        }
        return [list $low $high]
    }

    # Pick the highest cells, or leaf sink groups, that can be held back by one step
    proc pick {name arrivals goal latest step} {
        variable children
        variable sinks_of
        variable input_of
        lassign [span $name $arrivals] low high
        if {$low >= $goal} {
            return {}
        }
        if {$high + $step <= $latest && [dict exists $input_of $name]} {
            return [list [list [dict get $input_of $name]]]
        }
        set picked {}
        if {[dict exists $children $name]} {
            foreach child [dict get $children $name] {
                lappend picked {*}[pick $child $arrivals $goal $latest $step]
            }
        }
        if {[dict exists $sinks_of $name]} {
            variable hold_macros
            set early {}
            foreach pin [dict get $sinks_of $name] {
                if {!$hold_macros && [[[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
                    continue
                }
                if {[dict get $arrivals [get_full_name $pin]] < $goal} {
                    lappend early $pin
                }
            }
            if {[llength $early] > 0} {
                lappend picked $early
            }
        }
        return $picked
    }
}

# Hold the early branches of a clock back until its sinks lie within the window
# A held-back branch must stay a step clear of the latest sink of the first round, so that the
# latest sink moves little. One buffer adds about 0.1 to 0.2 ns at the slow corner, and more
# where it drives a whole leaf, so the step is an aim, not a bound.
# With hold_macros 0, macro clock pins at a leaf are never held back: on a small tree the
# macros lie far apart, and one small buffer at their centroid overshoots by a nanosecond.
# A stronger buffer adds less, and its step may be smaller.
proc balance_clock_tree {clock window buffer_cell rounds update {hold_macros 1} {step 0.15}} {
    set clock_balance::hold_macros $hold_macros
    set added 0
    set limit ""
    for {set round 1} {$round <= $rounds} {incr round} {
        eval $update
        set clock_balance::parent [dict create]
        set clock_balance::children [dict create]
        set clock_balance::sinks_of [dict create]
        set clock_balance::input_of [dict create]
        set arrivals [dict create]
        set earliest 1e9
        set latest -1e9
        foreach item [clock_balance::clock_sinks $clock] {
            lassign $item pin arrival
            dict set arrivals [get_full_name $pin] $arrival
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
            clock_balance::walk $pin
        }
        if {[dict size $arrivals] == 0} {
            error "clock balance: $clock has no sinks"
        }
        puts [format "clock balance: %s round %d, %d sinks from %.3f to %.3f ns, skew %.3f ns" \
            $clock $round [dict size $arrivals] $earliest $latest [expr {$latest - $earliest}]]
        if {$limit eq ""} {
            set limit $latest
        }
        set goal [expr {$limit - $window}]
        if {$earliest >= $goal} break

        # Find the tree's tops and hold back what is early below them
        set picked {}
        foreach name [dict keys $clock_balance::input_of] {
            if {![dict exists $clock_balance::parent $name]} {
                lappend picked {*}[clock_balance::pick $name $arrivals $goal $limit $step]
            }
        }
        if {[llength $picked] == 0} {
            puts "clock balance: $clock has no branch that can be held back"
            break
        }
        # Put each buffer at its loads, so that the net it is cut from keeps its length.
        # Loads that must not be touched (lockup latches) stay where they are.
        set block [ord::get_db_block]
        foreach pins $picked {
            set pins [lmap pin $pins {
                if {[[$block findInst [get_full_name [get_property $pin instance]]] isDoNotTouch]} continue
                set pin
            }]
            if {[llength $pins] == 0} continue
            set sum_x 0.0
            set sum_y 0.0
            foreach pin $pins {
                set box [[$block findInst [get_full_name [get_property $pin instance]]] getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            }
            set count [llength $pins]
            set location [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
                [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
            insert_buffer -load_pins $pins -buffer_cell $buffer_cell -location $location \
                -buffer_name clkbal -net_name clkbal
            incr added
        }
        puts "clock balance: $clock round $round, [llength $picked] buffers"
    }
    puts "clock balance: $clock, $added buffers added"
    return $added
}
