# Power grid

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid and ring
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_core_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -offset [expr {$tm1_strap_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch \
    -offset [expr {$tm2_strap_pitch / 4.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
define_pdn_grid -name sram -macro -cells [list $history_master $fifo_master] \
    -voltage_domains CORE -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Join the core supply pads to the ring
# Each VDD and VSS pad gets one strap from its core-side rail to its own ring line. Where
# the strap has to pass the other net's rail or ring line it runs on the other TopMetal
# layer, so vias sit only where it meets a shape of its own net. It also keeps clear of
# the core straps on its layer, because its via arrays would otherwise land next to the
# grid builder's and break the TopVia2 spacing. The grid builder checks connectivity
# before these straps exist, so it reports the new grid as cut off from the pads.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set half_width [expr {[ord::microns_to_dbu $pad_strap_width] / 2}]
set clearance [ord::microns_to_dbu $pad_strap_clearance]

# Low and high edge of a box along one axis (0 for x, 1 for y)
proc span {box axis} {
    return [list [lindex $box $axis] [lindex $box [expr {$axis + 2}]]]
}

proc middle {box axis} {
    return [expr {([lindex $box $axis] + [lindex $box [expr {$axis + 2}]]) / 2.0}]
}

proc intersect {first second} {
    lassign $first x0 y0 x1 y1
    lassign $second u0 v0 u1 v1
    return [list [expr {max($x0, $u0)}] [expr {max($y0, $v0)}] [expr {min($x1, $u1)}] [expr {min($y1, $v1)}]]
}

# Read the TopVia2 array rule
set via_rule [$tech findViaGenerateRule viagen67]
set via_enclosure 0
for {set index 0} {$index < [$via_rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$via_rule getViaLayerRule $index]
    if {[$layer_rule hasEnclosure]} {
        lassign [$layer_rule getEnclosure] x y
        set via_enclosure [expr {max($via_enclosure, $x, $y)}]
    }
    if {[$layer_rule hasRect]} {
        set cut_size [[$layer_rule getRect] dx]
        set cut_pitch [lindex [$layer_rule getSpacing] 0]
    }
}

# Fill a box with a TopVia2 array
proc place_top_via {wire box} {
    lassign $box x0 y0 x1 y1
    set name "pad_via_[expr {$x1 - $x0}]_[expr {$y1 - $y0}]"
    set via [$::block findVia $name]
    if {$via eq "NULL"} {
        set params [odb::dbViaParams]
        $params setBottomLayer [$::tech findLayer TopMetal1]
        $params setCutLayer [$::tech findLayer TopVia2]
        $params setTopLayer [$::tech findLayer TopMetal2]
        $params setXCutSize $::cut_size
        $params setYCutSize $::cut_size
        $params setXCutSpacing [expr {$::cut_pitch - $::cut_size}]
        $params setYCutSpacing [expr {$::cut_pitch - $::cut_size}]
        foreach {axis size} [list X [expr {$x1 - $x0}] Y [expr {$y1 - $y0}]] {
            set cuts [expr {($size - 2 * $::via_enclosure + $::cut_pitch - $::cut_size) / $::cut_pitch}]
            if {$cuts < 1} {
                error "power grid: no room for a TopVia2 cut in $box"
            }
            set margin [expr {($size - $cuts * $::cut_pitch + $::cut_pitch - $::cut_size) / 2}]
            $params set${axis}BottomEnclosure $margin
            $params set${axis}TopEnclosure $margin
            set count($axis) $cuts
        }
        $params setNumCutCols $count(X)
        $params setNumCutRows $count(Y)
        set via [odb::dbVia_create $::block $name]
        $via setViaGenerateRule $::via_rule
        $via setViaParams $params
    }
    odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# Find the ring lines and the other TopMetal shapes of the grid
set ring [dict create]
set obstacles {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {TopMetal1 TopMetal2}} {
                continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lappend obstacles [list $layer $box]
            if {$layer eq "TopMetal1" && [$shape getDY] > [$core dy]} {
                if {[$shape xMax] <= [$core xMin]} {
                    dict set ring $net_name west [list $layer $box]
                } elseif {[$shape xMin] >= [$core xMax]} {
                    dict set ring $net_name east [list $layer $box]
                }
            } elseif {$layer eq "TopMetal2" && [$shape getDX] > [$core dx]} {
                if {[$shape yMax] <= [$core yMin]} {
                    dict set ring $net_name south [list $layer $box]
                } elseif {[$shape yMin] >= [$core yMax]} {
                    dict set ring $net_name north [list $layer $box]
                }
            }
        }
    }
    if {![dict exists $ring $net_name] || [dict size [dict get $ring $net_name]] != 4} {
        error "power grid: ring of $net_name not found"
    }
}

set straps 0
foreach {net_name pin_name other_name other_pin feed_master} {
    VDD vdd VSS vss sg13g2_IOPadVdd
    VSS vss VDD vdd sg13g2_IOPadVss
} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    set pad_wire [odb::dbSWire_create $net ROUTED]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $feed_master} {
            continue
        }
        set pad [$inst getBBox]
        set pad [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]
        if {[lindex $pad 2] <= [$core xMin]} {
            set side west
        } elseif {[lindex $pad 0] >= [$core xMax]} {
            set side east
        } elseif {[lindex $pad 3] <= [$core yMin]} {
            set side south
        } else {
            set side north
        }
        set across [expr {$side in {west east} ? 0 : 1}]
        set along [expr {1 - $across}]
        set inward [expr {$side in {west south} ? 1 : -1}]

        # Take the deepest TopMetal shape of each supply pin in the pad
        set rails [dict create]
        foreach {name pin} [list $net_name $pin_name $other_name $other_pin] {
            foreach mpin [[$master findMTerm $pin] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [[$geometry getTechLayer] getName]
                    if {$layer ni {TopMetal1 TopMetal2}} {
                        continue
                    }
                    set corners {}
                    foreach {x y} [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] {
                        set point [odb::new_Point $x $y]
                        [$inst getTransform] apply $point
                        lappend corners [$point x] [$point y]
                    }
                    lassign $corners x0 y0 x1 y1
                    set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                    if {![dict exists $rails $name $layer] ||
                        $inward * ([middle $box $across] - [middle [dict get $rails $name $layer] $across]) > 0} {
                        dict set rails $name $layer $box
                    }
                }
            }
        }
        set rail [dict get $rails $net_name TopMetal1]
        set other_rail [dict get $rails $other_name TopMetal1]

        # Choose the strap layer
        # The other net's TopMetal1 rail between this rail and the core blocks TopMetal1, and
        # reaching the inner ring line means crossing the outer one on the other layer.
        lassign [dict get $ring $net_name $side] ring_layer line
        lassign [dict get $ring $other_name $side] - other_line
        set outer [expr {$inward * ([middle $line $across] - [middle $other_line $across]) < 0}]
        set blocked [expr {$inward * ([middle $other_rail $across] - [middle $rail $across]) > 0}]
        set cross_layer [expr {$ring_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
        if {$outer && !($ring_layer eq "TopMetal1" && $blocked)} {
            set layer $ring_layer
        } else {
            set layer $cross_layer
        }
        if {$layer eq "TopMetal1" && $blocked} {
            error "power grid: no TopMetal1 way out of [$inst getName]"
        }

        # Start on a pin of the strap layer over the rail, else on the rail with a via
        set start $rail
        set rail_via [expr {$layer eq "TopMetal2"}]
        if {$rail_via && [dict exists $rails $net_name TopMetal2]} {
            set pin [dict get $rails $net_name TopMetal2]
            lassign [span $pin $across] pin_low pin_high
            lassign [span $rail $across] rail_low rail_high
            if {$pin_low < $rail_high && $rail_low < $pin_high} {
                set start $pin
                set rail_via 0
            }
        }

        # Run from the outer edge of the start shape to the core side of the ring line
        lassign [span $start $across] start_low start_high
        lassign [span $line $across] line_low line_high
        if {$inward > 0} {
            set low $start_low
            set high $line_high
        } else {
            set low $line_low
            set high $start_high
        }

        # Place the strap nearest the pad middle, clear of the other shapes on its layer
        set blocked_spans {}
        foreach obstacle $obstacles {
            lassign $obstacle obstacle_layer box
            if {$obstacle_layer ne $layer || $box eq $line} {
                continue
            }
            lassign [span $box $across] box_low box_high
            if {$box_low >= $high + $clearance || $box_high <= $low - $clearance} {
                continue
            }
            lassign [span $box $along] box_low box_high
            lappend blocked_spans [list [expr {$box_low - $clearance - $half_width}] \
                [expr {$box_high + $clearance + $half_width}]]
        }
        lassign [span $start $along] allowed_low allowed_high
        set allowed_low [expr {$allowed_low + $half_width}]
        set allowed_high [expr {$allowed_high - $half_width}]
        set pad_middle [expr {round([middle $pad $along])}]
        set position ""
        foreach candidate [list $pad_middle $allowed_low $allowed_high {*}[concat {*}$blocked_spans]] {
            if {$candidate < $allowed_low || $candidate > $allowed_high} {
                continue
            }
            set free 1
            foreach blocked_span $blocked_spans {
                lassign $blocked_span span_low span_high
                if {$candidate > $span_low && $candidate < $span_high} {
                    set free 0
                    break
                }
            }
            if {$free && ($position eq "" || abs($candidate - $pad_middle) < abs($position - $pad_middle))} {
                set position $candidate
            }
        }
        if {$position eq ""} {
            error "power grid: no room for the strap of [$inst getName]"
        }

        # Draw the strap and its vias
        if {$across == 0} {
            set strap [list $low [expr {$position - $half_width}] $high [expr {$position + $half_width}]]
        } else {
            set strap [list [expr {$position - $half_width}] $low [expr {$position + $half_width}] $high]
        }
        odb::dbSBox_create $pad_wire [$tech findLayer $layer] {*}$strap STRIPE
        if {$rail_via} {
            place_top_via $pad_wire [intersect $strap $rail]
        }
        if {$layer ne $ring_layer} {
            place_top_via $pad_wire [intersect $strap $line]
        }
        lappend obstacles [list $layer $strap]

        # Make the part over the pad a pin
        set pin [odb::dbBPin_create $bterm]
        $pin setPlacementStatus FIRM
        odb::dbBox_create $pin [$tech findLayer $layer] {*}[intersect $strap $pad]
        puts [format "power grid: %s strap of %s on %s, %.2f um off the pad middle" \
            $side [$inst getName] $layer [ord::dbu_to_microns [expr {$position - $pad_middle}]]]
        incr straps
    }
}
puts "power grid: joined $straps core supply pads to the ring"
