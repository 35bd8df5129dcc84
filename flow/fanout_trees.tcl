# Scan enable and reset trees

namespace eval fanout_tree {
    variable max_fanout 8
    # Size 1 is left out. A buf_1 chosen on the estimate met 319 fF on its routed net in the
    # history block, over its 300 fF limit, and the tree is kept from later resizing.
    variable buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    variable inverters {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
    # Drivers are sized for an edge of at most a fifth of the library's 2.5 ns slew limit, because
    # reset and scan enable pins sit among switching neighbours and want sharp edges.
    variable slew_target 0.5
    # Tree nets that reach further than this many microns from their driver are left open to
    # repair_design, which buffers long wires ahead of reset pins against crosstalk. Protected too,
    # those wires would stay unbuffered.
    variable protect_reach 150.0
    variable cell_kinds {}

    proc plain_name {object} {
        return [string map {\\ ""} [$object getName]]
    }

    # Tell buffers and inverters apart from other cells
    proc kind {master} {
        variable cell_kinds
        if {![dict exists $cell_kinds $master]} {
            set cell [lindex [get_lib_cells -quiet $master] 0]
            set kind other
            if {$cell ne ""} {
                if {[get_property $cell is_buffer]} {
                    set kind buffer
                } elseif {[get_property $cell is_inverter]} {
                    set kind inverter
                }
            }
            dict set cell_kinds $master $kind
        }
        return [dict get $cell_kinds $master]
    }

    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
        return ""
    }

    proc input_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
        return ""
    }

    # Walk back from a load through buffers and inverters to the net of the first other driver
    proc root_net {net} {
        for {set depth 0} {$depth < 256} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return $net
            }
            set inst [$driver getInst]
            if {[kind [[$inst getMaster] getName]] eq "other"} {
                return $net
            }
            set net [input_net $inst]
            if {$net eq ""} {
                error "fanout_tree: [plain_name $inst] has no input net"
            }
        }
        error "fanout_tree: buffer chain over 256 deep ahead of [plain_name $net]"
    }

    proc driver_name {net} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            return "[plain_name $inst]/[[$driver getMTerm] getName] ([[$inst getMaster] getName])"
        }
        foreach bterm [$net getBTerms] {
            return "port [$bterm getName]"
        }
        return "nothing"
    }

    # Collect the loads below a net, through its buffers and inverters, with their polarity
    proc tree_loads {net inverted} {
        set loads {}
        set repeaters {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set kind [kind [[$inst getMaster] getName]]
            set out [output_net $inst]
            if {$kind eq "other" || $out eq "" || [llength [$out getBTerms]]} {
                lappend loads [list $iterm $inverted]
                continue
            }
            lappend repeaters $inst
            lassign [tree_loads $out [expr {$kind eq "inverter" ? !$inverted : $inverted}]] below_loads below_repeaters
            lappend loads {*}$below_loads
            lappend repeaters {*}$below_repeaters
        }
        return [list $loads $repeaters]
    }

    # Move every load of the old tree onto one net and delete its buffers and inverters
    proc strip_tree {net} {
        lassign [tree_loads $net 0] loads repeaters
        foreach inst $repeaters {
            if {[$inst isDoNotTouch]} {
                error "fanout_tree: [plain_name $inst] on [plain_name $net] is marked dont_touch"
            }
        }
        foreach load $loads {
            set iterm [lindex $load 0]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        foreach inst $repeaters {
            set out [output_net $inst]
            odb::dbInst_destroy $inst
            if {$out ne "" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
                odb::dbNet_destroy $out
            }
        }
        return [list $loads [llength $repeaters]]
    }

    # Make {pin x y capacitance} of a load, in microns and pF
    proc load_item {iterm} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set pin [sta::db_to_sta_pin $iterm]
        set port [get_property $pin liberty_port]
        set capacitance [expr {$port eq "" ? 0.0 : [get_property $port capacitance]}]
        return [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $capacitance]
    }

    # Split items into groups of nearby ones, halving the longer side each time
    proc bisect {items groups} {
        if {$groups <= 1} {
            return [list $items]
        }
        set xs {}
        set ys {}
        foreach item $items {
            lappend xs [lindex $item 1]
            lappend ys [lindex $item 2]
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
        set left_groups [expr {$groups / 2}]
        set cut [expr {[llength $items] * $left_groups / $groups}]
        return [concat \
            [bisect [lrange $sorted 0 [expr {$cut - 1}]] $left_groups] \
            [bisect [lrange $sorted $cut end] [expr {$groups - $left_groups}]]]
    }

    proc centroid {items} {
        set x 0.0
        set y 0.0
        foreach item $items {
            set x [expr {$x + [lindex $item 1]}]
            set y [expr {$y + [lindex $item 2]}]
        }
        return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
    }

    # Pick the smallest cell whose edge at the farthest load stays within the target
    # The wire is taken as a star from the driver, a little longer than a route among so few pins.
    proc pick_cell {cells pin items x y} {
        variable slew_target
        set corner [sta::cmd_corner]
        # Wire values come per metre in farads and ohms, Liberty values in pF and kOhm.
        set wire_capacitance [expr {[rsz::wire_signal_capacitance $corner] * 1e6}]
        set wire_resistance [expr {[rsz::wire_signal_resistance $corner] * 1e-9}]
        set length 0.0
        set reach 0.0
        set load 0.0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            set length [expr {$length + $distance}]
            set reach [expr {max($reach, $distance)}]
            set load [expr {$load + [lindex $item 3]}]
        }
        set load [expr {$load + $wire_capacitance * $length}]
        set wire_delay [expr {$wire_resistance * $wire_capacitance * $reach * $reach}]
        foreach cell $cells {
            if {[get_property [lindex [get_lib_cells $cell] 0] dont_use]} continue
            set resistance [get_property [lindex [get_lib_pins $cell/$pin] 0] drive_resistance]
            set chosen $cell
            if {$resistance * $load + $wire_delay <= $slew_target} break
        }
        return [list $chosen $reach]
    }

    # Buffer the items on a net level by level until the driver sees no more than the fanout limit
    proc grow {net_name label items} {
        variable max_fanout
        variable buffers
        set level 0
        set tree_cells {}
        while {[llength $items] > $max_fanout} {
            incr level
            set groups [expr {([llength $items] + $max_fanout - 1) / $max_fanout}]
            set next {}
            set sizes {}
            foreach group [bisect $items $groups] {
                lassign [centroid $group] x y
                lassign [pick_cell $buffers X $group $x $y] cell reach
                set pins {}
                foreach item $group {
                    lappend pins [lindex $item 0]
                }
                set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                    -buffer_name ${label}_tree$level -net_name ${label}_tree$level]
                set name [get_full_name $buffer]
                set input [get_property [lindex [get_lib_pins $cell/A] 0] capacitance]
                lappend next [list [get_pins $name/A] $x $y $input]
                lappend tree_cells [list $buffer [get_nets -of_objects [get_pins $name/X]] $reach]
                dict incr sizes $cell
            }
            puts "fanout_tree: $net_name level $level, [llength $next] buffers ($sizes)"
            set items $next
        }
        return [list $items $level $tree_cells]
    }

    # Keep the tree from later repairs: every buffer and inverter, and each net of short reach
    proc protect {tree_cells} {
        variable protect_reach
        set nets 0
        foreach entry $tree_cells {
            lassign $entry inst net reach
            set_dont_touch $inst
            if {$reach <= $protect_reach} {
                set_dont_touch $net
                incr nets
            }
        }
        return $nets
    }
}

# Build a balanced tree under a net, in place of the buffers and inverters already there
proc build_fanout_tree {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "fanout_tree: no net $net_name"
    }
    set label [regsub -all {[^A-Za-z0-9]+} [fanout_tree::plain_name $net] _]
    set driver [fanout_tree::driver_name $net]

    # Strip the old tree
    lassign [fanout_tree::strip_tree $net] loads removed
    set plain {}
    set inverted {}
    foreach load $loads {
        lassign $load iterm odd
        if {$odd} {
            lappend inverted $iterm
        } else {
            lappend plain [fanout_tree::load_item $iterm]
        }
    }
    puts "fanout_tree: $net_name from $driver, [llength $plain] loads and [llength $inverted] inverted loads,\
        $removed buffers and inverters removed"

    # Give the inverted loads one inverter and a tree of their own
    set tree_cells {}
    set branch ""
    if {[llength $inverted]} {
        set master [[ord::get_db] findMaster [lindex $fanout_tree::inverters 0]]
        set inverter [odb::dbInst_create $block $master ${label}_invert]
        set inverted_net [odb::dbNet_create $block ${label}_inverted]
        if {$inverter eq "NULL" || $inverted_net eq "NULL"} {
            error "fanout_tree: ${label}_invert or ${label}_inverted exists already"
        }
        foreach mterm [$master getMTerms] {
            set iterm [$inverter findITerm [$mterm getName]]
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $inverted_net
            }
        }
        set items {}
        foreach iterm $inverted {
            $iterm disconnect
            $iterm connect $inverted_net
            lappend items [fanout_tree::load_item $iterm]
        }
        lassign [fanout_tree::grow [$inverted_net getName] ${label}_inverted $items] top depth tree_cells

        # Place and size the inverter for what it drives
        lassign [fanout_tree::centroid $top] x y
        lassign [fanout_tree::pick_cell $fanout_tree::inverters Y $top $x $y] cell reach
        replace_cell [get_cells [$inverter getName]] $cell
        $inverter setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inverter setPlacementStatus PLACED
        set name [$inverter getName]
        lappend tree_cells [list [get_cells $name] [get_nets [$inverted_net getName]] $reach]
        set input [get_property [lindex [get_lib_pins $cell/A] 0] capacitance]
        lappend plain [list [get_pins $name/A] $x $y $input]
        set branch ", and an inverter with $depth levels below it"
    }

    # Grow the tree and protect it
    lassign [fanout_tree::grow $net_name $label $plain] top levels buffers
    lappend tree_cells {*}$buffers
    set nets [fanout_tree::protect $tree_cells]
    puts "fanout_tree: $net_name has [llength $tree_cells] buffers and inverters on $levels levels$branch,\
        [llength $top] at the driver; $nets of their nets protected"
}

# Find the nets whose trees reach more than a number of given pins
proc fanout_tree_roots {pin_names min_loads} {
    set counts {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin_name $pin_names {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set root [fanout_tree::root_net [$iterm getNet]]
            dict incr counts [$root getName]
            dict set nets [$root getName] $root
        }
    }
    set roots {}
    dict for {name count} $counts {
        if {$count > $min_loads} {
            puts "fanout_tree: $name from [fanout_tree::driver_name [dict get $nets $name]] reaches $count\
                [join $pin_names /] pins"
            lappend roots $name
        }
    }
    return $roots
}

# Rebuild the scan enable and reset trees
foreach net [concat [fanout_tree_roots SCE 64] [fanout_tree_roots {RESET_B SET_B} 64]] {
    build_fanout_tree $net
}
