# Metal-only change on the final layout

source [file join [file dirname [info script]] layout_setup.tcl]
setting ECO_BASE_ODB $::env(RESULTS_DIR)/base.odb
setting ECO_EDITS $::env(RESULTS_DIR)/edits.tcl
# Changed nets are routed up to this layer, so that no mask above it changes
setting ECO_TOP_LAYER Metal3
setting ECO_ROUTE_ROUNDS 64
# Where the route leaves violations, held nets within these distances of them (um) are let go in
# turn, so that the router can move them as in a normal route
setting ECO_RELEASE_MARGINS "1.0 2.0 4.0"
# Spares that the route could not reach are added to this list, for the change to leave out
setting ECO_AVOID $::env(RESULTS_DIR)/avoid_spares.txt

load_stage $::env(ECO_BASE_ODB) 1
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Record every cell as it stands
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Connect the spares and move the load pins
source $::env(ECO_EDITS)
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name is in the base layout already"
    }
    odb::dbNet_create $block $name
}
set changed {}
foreach edit $eco_connections {
    lassign $edit inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco: no pin $inst_name/$pin_name or no net $net_name"
    }
    set old [$iterm getNet]

    # Spares are dont_touch, which odb holds to for connections too, so lift it for the edit
    set kept {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    if {$old ne "NULL"} {
        dict set changed [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed $net_name $net
    foreach object $kept {
        $object setDoNotTouch 1
    }
}
puts "eco: [llength $eco_connections] pins connected, [llength $eco_new_nets] new nets, [dict size $changed] nets changed"

# Drop the wires of the changed nets
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Hold every other net as special shapes while the changed nets are routed
# The router moves the wires of other nets to make way, under dont_touch too. Each other
# net's own wire is therefore set aside and put back unchanged after the route.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    $net setSpecial
    dict set held [$net getName] [list $net $wire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    $wire detach
}
puts "eco: [dict size $held] nets held as $count special shapes"

# Give a held net its own wire back
proc release {name} {
    lassign [dict get $::held $name] net wire
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
    dict unset ::held $name
}

# Read the violation boxes of a route report, in database units
proc violation_boxes {file} {
    set dbu [[ord::get_db_block] getDefUnits]
    set boxes {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        }
    }
    close $handle
    return $boxes
}

# Let go the held nets that come within a distance (um) of any of the boxes
# Clock nets stay held, since their wires set the skew that the tree was balanced for, and
# so do nets with wire above the changed nets' top layer, which the router would route anew.
set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
proc release_near {boxes margin} {
    set reach [expr {round($margin * [[ord::get_db_block] getDefUnits])}]
    set names {}
    foreach name [dict keys $::held] {
        set net [lindex [dict get $::held $name] 0]
        if {[$net getSigType] eq "CLOCK"} {
            continue
        }
        set near 0
        set high 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$box getBlockVia] getTopLayer]}]
                }
                if {[$layer getRoutingLevel] > $::top_level} {
                    set high 1
                    break
                }
                foreach target $boxes {
                    lassign $target x1 y1 x2 y2
                    if {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach
                        && [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach} {
                        set near 1
                    }
                }
            }
            if {$high} break
        }
        if {$near && !$high} {
            release $name
            lappend names $name
        }
    }
    return $names
}

# Route the changed nets, and the nets let go, up to the top layer
set_routing_layers -signal [lindex [split $::env(ROUTING_LAYERS) -] 0]-$::env(ECO_TOP_LAYER)
proc route {} {
    detailed_route -bottom_routing_layer $::env(DETAILED_ROUTE_BOTTOM) -top_routing_layer $::env(ECO_TOP_LAYER) \
        -or_seed $::env(ROUTE_SEED) -droute_end_iter $::env(ECO_ROUTE_ROUNDS) \
        -output_drc $::reports/eco_metal_drc.rpt -verbose 1
    return [detailed_route_num_drvs]
}
set released {}

# A pin that held wires shut in stops the route before it starts. The router names it in
# its messages only, so these are kept to let go the nets around that pin.
global_route -allow_congestion
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route} result]
    set messages [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {No access point for (\S+)/(\w+) } $messages]
    if {![string match *DRT-0073* $result] || [llength $pins] == 0 || $attempt > 5} {
        error $result
    }
    lassign [lrange $pins end-2 end] -> inst_name pin_name
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    set names [release_near [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] 1.0]
    lappend released {*}$names
    puts "eco: $inst_name/$pin_name has no way in, [llength $names] held nets around it let go"
}
set violations $result
puts "eco: up to $::env(ECO_TOP_LAYER), $violations routing violations"

# Let the held nets next to each violation move, nearest first
foreach margin $::env(ECO_RELEASE_MARGINS) {
    if {$violations == 0} {
        break
    }
    set names [release_near [violation_boxes $reports/eco_metal_drc.rpt] $margin]
    lappend released {*}$names
    puts "eco: [llength $names] held nets within $margin um of the violations let go"
    set violations [route]
    puts "eco: $violations routing violations with [llength $released] nets let go"
}

# Give the held nets their own wires back
foreach name [dict keys $held] {
    release $name
}

# Check that every changed net is routed and no cell changed
set unrouted {}
foreach net [dict values $changed] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
puts "eco: cells added $added, removed $removed, moved $moved, resized $resized"
puts "eco: [expr {[dict size $changed] + [llength $released]}] nets rerouted: [dict size $changed] changed,\
    [llength $released] moved to make room, [llength $unrouted] left without wire"
if {$added || $removed || $moved || $resized || [llength $unrouted]} {
    error "eco: the change is no longer metal-only or left nets open: [lrange $unrouted 0 4]"
}

# Check antennas on the new wires, which no diode may mend here
set antennas [check_antennas -report_file $reports/eco_metal_antennas.rpt]
puts "eco: $antennas antenna violations"

save_stage eco_metal
set file [open $::env(RESULTS_DIR)/rerouted_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $file "changed $name"
}
foreach name [lsort $released] {
    puts $file "moved $name"
}
close $file

# Name the spares under the violations left, for the change to leave out
if {$violations > 0} {
    set boxes [violation_boxes $reports/eco_metal_drc.rpt]
    set spares {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach violation $boxes {
            lassign $violation x1 y1 x2 y2
            if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                lappend spares [$inst getName]
            }
        }
    }
    set spares [lsort -unique $spares]
    set handle [open $::env(ECO_AVOID) a]
    foreach name $spares {
        puts $handle $name
    }
    close $handle
    error "eco: the route leaves $violations violations, at spares [join $spares {, }]"
}
