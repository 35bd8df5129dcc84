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
# Each VDD and VSS pad gets one strap from the rail inside the pad to its own ring
# line, on the layer that runs across that side, and a via where the two meet. The
# part of the strap over the pad becomes a pin of the net, where the supply enters.
# The grid builder's own connectivity check runs before these straps exist, so it
# reports the new grid as cut off from the pads.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set strap_half [ord::microns_to_dbu [expr {$ring_width / 2.0}]]
set straps 0
foreach {net_name feed_master pin_name} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }

    # Find the ring lines and the via that joins them
    set ring_via NULL
    set ring [dict create]
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$ring_via eq "NULL" && $via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1" &&
                    [$shape getDX] == [ord::microns_to_dbu $ring_width] && [$shape getDY] == [ord::microns_to_dbu $ring_width]} {
                    set ring_via $via
                }
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer eq "TopMetal1" && [$shape getDY] > [$core dy]} {
                dict set ring [expr {[$shape xMax] < [$core xMin] ? "west" : "east"}] $shape
            } elseif {$layer eq "TopMetal2" && [$shape getDX] > [$core dx]} {
                dict set ring [expr {[$shape yMax] < [$core yMin] ? "south" : "north"}] $shape
            }
        }
    }
    if {[dict size $ring] != 4 || $ring_via eq "NULL"} {
        error "power grid: ring of $net_name not found"
    }
    set pad_wire [odb::dbSWire_create $net ROUTED]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $feed_master} {
            continue
        }
        set pad [$inst getBBox]
        if {[$pad xMax] <= [$core xMin]} {
            set side west
        } elseif {[$pad xMin] >= [$core xMax]} {
            set side east
        } elseif {[$pad yMax] <= [$core yMin]} {
            set side south
        } else {
            set side north
        }
        set layer [expr {$side in {west east} ? "TopMetal2" : "TopMetal1"}]

        # Depth of the supply rail inside the pad, from its outer edge
        set depth 0
        foreach mpin [[$master findMTerm $pin_name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    set depth [expr {max($depth, [$box yMax])}]
                }
            }
        }
        set line [dict get $ring $side]
        switch $side {
            west {
                set middle [expr {([$pad yMin] + [$pad yMax]) / 2}]
                set box [list [expr {[$pad xMin] + $depth - 2 * $strap_half}] [expr {$middle - $strap_half}] \
                    [$line xMax] [expr {$middle + $strap_half}]]
                set via_at [list [expr {([$line xMin] + [$line xMax]) / 2}] $middle]
            }
            east {
                set middle [expr {([$pad yMin] + [$pad yMax]) / 2}]
                set box [list [$line xMin] [expr {$middle - $strap_half}] \
                    [expr {[$pad xMax] - $depth + 2 * $strap_half}] [expr {$middle + $strap_half}]]
                set via_at [list [expr {([$line xMin] + [$line xMax]) / 2}] $middle]
            }
            south {
                set middle [expr {([$pad xMin] + [$pad xMax]) / 2}]
                set box [list [expr {$middle - $strap_half}] [expr {[$pad yMin] + $depth - 2 * $strap_half}] \
                    [expr {$middle + $strap_half}] [$line yMax]]
                set via_at [list $middle [expr {([$line yMin] + [$line yMax]) / 2}]]
            }
            north {
                set middle [expr {([$pad xMin] + [$pad xMax]) / 2}]
                set box [list [expr {$middle - $strap_half}] [$line yMin] \
                    [expr {$middle + $strap_half}] [expr {[$pad yMax] - $depth + 2 * $strap_half}]]
                set via_at [list $middle [expr {([$line yMin] + [$line yMax]) / 2}]]
            }
        }
        odb::dbSBox_create $pad_wire [$tech findLayer $layer] {*}$box STRIPE
        odb::dbSBox_create $pad_wire $ring_via {*}$via_at STRIPE

        # Make the part over the pad a pin
        set pin [odb::dbBPin_create $bterm]
        $pin setPlacementStatus FIRM
        odb::dbBox_create $pin [$tech findLayer $layer] \
            [expr {max([lindex $box 0], [$pad xMin])}] [expr {max([lindex $box 1], [$pad yMin])}] \
            [expr {min([lindex $box 2], [$pad xMax])}] [expr {min([lindex $box 3], [$pad yMax])}]
        incr straps
    }
}
puts "power grid: joined $straps core supply pads to the ring"
