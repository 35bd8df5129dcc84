# Spare cells

namespace eval spares {
    # Base grid over the core, one cluster per bin that holds logic. The bins keep about the size
    # that dpp_chip's core gives 8 bins, so that a smaller core does not take more base clusters
    # for the same logic: the grid is the core side over this, rounded.
    variable bin_size 215.46
    variable base_min_cells 10
    # Each quarter bin that holds this many cells of the units below gets a dense cluster as well,
    # at the centre of those cells
    variable dense_min_cells 40
    # At most this many dense clusters, in the quarters with the most such cells, so that the
    # spares stay within 2% of the placed cells however the units fall on the quarters
    variable dense_clusters 16
    # Three of them stand at the centre of the unit that the next metal change rewires, one
    # quarter bin apart north to south, because that unit's cells may fall on quarters apart
    # from each other with the centre between them. Three give the plan's reach of about 60
    # gates with the base cluster nearby.
    variable change_unit u_core.u_regs.
    variable change_clusters 3
    variable dense_units {
        u_core.u_regs.
        u_core.u_cmd_rx.
        u_core.u_sequencer.
        u_core.u_datapath.u_event_builder.
        u_core.u_host_tx.
    }
    variable base_kit {
        sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
        sg13g2_xor2_1 1 sg13g2_mux2_1 1
    }
    variable dense_kit {
        sg13g2_inv_1 4 sg13g2_nor2_1 3 sg13g2_nor3_1 1 sg13g2_nand4_1 2 sg13g2_and4_1 1
        sg13g2_or2_1 2 sg13g2_mux2_1 2 sg13g2_and2_1 1 sg13g2_a21oi_1 1 sg13g2_buf_2 1
    }
    variable tie_cell sg13g2_tielo
    # A tie output is held to the library's fanout limit of 8 like any other driver.
    variable tie_loads 8
    # Clusters keep this far from macro halos, blockages and the core edge.
    variable margin 15.0
    # Cells of a cluster are set down in rows of about this width before legalization.
    variable row_width 20.0
    variable prefix spare
}

proc spares::plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# Test a point in DBU against the boxes that spares must stay out of
proc spares::blocked {x y} {
    variable forbidden
    variable inside
    lassign $inside x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        return 1
    }
    foreach box $forbidden {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
            return 1
        }
    }
    return 0
}

# Pick the point, or else the free cell position nearest to it among the given points
proc spares::site_for {x y points} {
    if {![blocked $x $y]} {
        return [list $x $y]
    }
    set best ""
    set best_distance 0
    foreach point $points {
        lassign $point px py
        if {[blocked $px $py]} continue
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Create one cluster: its gates, then tie cells of at most tie_loads inputs each
proc spares::add_cluster {name x y kit} {
    variable prefix
    variable tie_cell
    variable tie_loads
    variable row_width
    set db [ord::get_db]
    set block [ord::get_db_block]
    set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
    set width_limit [ord::microns_to_dbu $row_width]

    # Make the gates and collect their inputs
    set cells {}
    set inputs {}
    foreach {master_name count} $kit {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set kind [string map {sg13g2_ ""} $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master ${prefix}_${name}_${kind}_$n]
            if {$inst eq "NULL"} {
                error "spares: ${prefix}_${name}_${kind}_$n exists already"
            }
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }

    # Tie the inputs, a tie cell to every group of tie_loads
    set tie_master [$db findMaster $tie_cell]
    set ties {}
    set nets {}
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
        set n [llength $ties]
        set tie [odb::dbInst_create $block $tie_master ${prefix}_${name}_tie$n]
        set net [odb::dbNet_create $block ${prefix}_${name}_low$n]
        if {$tie eq "NULL" || $net eq "NULL"} {
            error "spares: ${prefix}_${name}_tie$n or its net exists already"
        }
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
        lappend nets $net
        lappend cells $tie
    }

    # Set the cells down in short rows around the point for the legalizer
    set total_width 0
    foreach inst $cells {
        incr total_width [[$inst getMaster] getWidth]
    }
    set rows [expr {($total_width + $width_limit - 1) / $width_limit}]
    set cursor_x 0
    set cursor_y [expr {$y - $rows * $row_step / 2}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cursor_x + $width > $width_limit} {
            set cursor_x 0
            incr cursor_y $row_step
        }
        $inst setLocation [expr {round($x - $width_limit / 2 + $cursor_x)}] [expr {round($cursor_y)}]
        $inst setPlacementStatus PLACED
        incr cursor_x $width
    }

    # Keep repair, the tree and hold repair off the cells and their tie nets
    foreach inst $cells {
        set_dont_touch [get_cells [plain_name $inst]]
    }
    foreach net $nets {
        set_dont_touch [get_nets [plain_name $net]]
    }
    return [list [expr {[llength $cells] - [llength $ties]}] [llength $ties]]
}

# Collect the places to stay out of: macros with their halos, blockages and the core edge
set spares::block [ord::get_db_block]
set spares::margin_dbu [ord::microns_to_dbu $spares::margin]
set spares::core [$spares::block getCoreArea]
set spares::inside [list [expr {[$spares::core xMin] + $spares::margin_dbu}] \
    [expr {[$spares::core yMin] + $spares::margin_dbu}] [expr {[$spares::core xMax] - $spares::margin_dbu}] \
    [expr {[$spares::core yMax] - $spares::margin_dbu}]]
set spares::forbidden {}
foreach inst [$spares::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [list 0 0 0 0]
    if {$halo ne "NULL"} {
        set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $grow left bottom right top
    lappend spares::forbidden [list [expr {[$box xMin] - $left - $spares::margin_dbu}] \
        [expr {[$box yMin] - $bottom - $spares::margin_dbu}] [expr {[$box xMax] + $right + $spares::margin_dbu}] \
        [expr {[$box yMax] + $top + $spares::margin_dbu}]]
}
foreach blockage [$spares::block getBlockages] {
    set box [$blockage getBBox]
    lappend spares::forbidden [list [expr {[$box xMin] - $spares::margin_dbu}] [expr {[$box yMin] - $spares::margin_dbu}] \
        [expr {[$box xMax] + $spares::margin_dbu}] [expr {[$box yMax] + $spares::margin_dbu}]]
}
puts "spares: [llength $spares::forbidden] macro and blockage boxes kept clear"

# Count the placed logic by bin and by quarter bin
set spares::grid [expr {max(1, round([ord::dbu_to_microns [$spares::core dx]] / $spares::bin_size))}]
set spares::pitch [expr {double([$spares::core dx]) / $spares::grid}]
set spares::quarter [expr {$spares::pitch / 2}]
array set spares::bin_points {}
array set spares::quarter_points {}
set spares::change_points {}
set spares::logic 0
foreach inst [$spares::block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set i [expr {min(2 * $spares::grid - 1, max(0, int(($x - [$spares::core xMin]) / $spares::quarter)))}]
    set j [expr {min(2 * $spares::grid - 1, max(0, int(($y - [$spares::core yMin]) / $spares::quarter)))}]
    lappend spares::bin_points([expr {$i / 2}],[expr {$j / 2}]) [list $x $y]
    set name [spares::plain_name $inst]
    if {[string first $spares::change_unit $name] == 0} {
        lappend spares::change_points [list $x $y]
    }
    foreach unit $spares::dense_units {
        if {[string first $unit $name] == 0} {
            lappend spares::quarter_points($i,$j) [list $x $y]
            break
        }
    }
    incr spares::logic
}
puts "spares: $spares::logic logic cells on a grid of $spares::grid by $spares::grid bins of\
    [format %.2f [ord::dbu_to_microns [expr {round($spares::pitch)}]]] um"

# Place base clusters at the bin centres
set spares::clusters {}
foreach key [lsort -dictionary [array names spares::bin_points]] {
    set points $spares::bin_points($key)
    if {[llength $points] < $spares::base_min_cells} continue
    lassign [split $key ,] i j
    set x [expr {round([$spares::core xMin] + ($i + 0.5) * $spares::pitch)}]
    set y [expr {round([$spares::core yMin] + ($j + 0.5) * $spares::pitch)}]
    set site [spares::site_for $x $y $points]
    if {$site eq ""} {
        puts "spares: bin $i,$j has no free place, no cluster"
        continue
    }
    lappend spares::clusters [list [format b%02d%02d $i $j] {*}$site $spares::base_kit [llength $points]]
}

# Place dense clusters over the likely changes in the busiest quarters
set spares::dense_candidates {}
foreach key [lsort -dictionary [array names spares::quarter_points]] {
    set count [llength $spares::quarter_points($key)]
    if {$count >= $spares::dense_min_cells} {
        lappend spares::dense_candidates [list $key $count]
    }
}

# Find the centre of the unit that the next change rewires, and its clusters' points
if {[llength $spares::change_points] == 0} {
    error "spares: no placed cell of $spares::change_unit"
}
set spares::change_x 0.0
set spares::change_y 0.0
foreach point $spares::change_points {
    set spares::change_x [expr {$spares::change_x + [lindex $point 0]}]
    set spares::change_y [expr {$spares::change_y + [lindex $point 1]}]
}
set spares::change_x [expr {round($spares::change_x / [llength $spares::change_points])}]
set spares::change_y [expr {round($spares::change_y / [llength $spares::change_points])}]
set spares::change_keys {}
set spares::change_sites {}
for {set n 0} {$n < $spares::change_clusters} {incr n} {
    set y [expr {round($spares::change_y + ($n - ($spares::change_clusters - 1) / 2.0) * $spares::quarter)}]
    set i [expr {int(($spares::change_x - [$spares::core xMin]) / $spares::quarter)}]
    set j [expr {int(($y - [$spares::core yMin]) / $spares::quarter)}]
    lappend spares::change_keys $i,$j
    lappend spares::change_sites [list $i $j $spares::change_x $y]
}

# Give the busiest other quarters the remaining dense clusters
set spares::dense_keys {}
set spares::others {}
foreach candidate [lsort -integer -decreasing -index 1 $spares::dense_candidates] {
    if {[lsearch -exact $spares::change_keys [lindex $candidate 0]] < 0} {
        lappend spares::others $candidate
    }
}
set spares::busiest [expr {$spares::dense_clusters - $spares::change_clusters}]
foreach candidate [lrange $spares::others 0 [expr {$spares::busiest - 1}]] {
    lappend spares::dense_keys [lindex $candidate 0]
}
if {[llength $spares::others] > $spares::busiest} {
    puts "spares: [llength $spares::others] other quarters qualify for a dense cluster, the busiest $spares::busiest take one"
}

# Place the change unit's dense clusters around its centre
foreach site $spares::change_sites {
    lassign $site i j x y
    set point [spares::site_for $x $y $spares::change_points]
    if {$point eq ""} {
        error "spares: no free place near the centre of $spares::change_unit"
    }
    lappend spares::clusters [list [format d%02d%02d $i $j] {*}$point $spares::dense_kit [llength $spares::change_points]]
}

# Place the other dense clusters at the centre of their quarter's cells
foreach key [lsort -dictionary $spares::dense_keys] {
    set points $spares::quarter_points($key)
    lassign [split $key ,] i j
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {round($x / [llength $points])}]
    set y [expr {round($y / [llength $points])}]
    set site [spares::site_for $x $y $points]
    if {$site eq ""} {
        puts "spares: quarter $i,$j has no free place, no cluster"
        continue
    }
    lappend spares::clusters [list [format d%02d%02d $i $j] {*}$site $spares::dense_kit [llength $points]]
}

# Insert the clusters
set spares::gates 0
set spares::ties 0
foreach cluster $spares::clusters {
    lassign $cluster name x y kit count
    lassign [spares::add_cluster $name $x $y $kit] gates ties
    incr spares::gates $gates
    incr spares::ties $ties
    puts [format "spares: %s at (%.1f, %.1f) um, %d gates and %d tie cells, over %d cells" $name \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $gates $ties $count]
}
global_connect
puts "spares: [llength $spares::clusters] clusters, $spares::gates gates and $spares::ties tie cells"

# Legalize the spares into the free sites around their points
# Every other cell is locked meanwhile, so that it stays where a layout without spares has it.
set spares::held {}
foreach inst [$spares::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match ${spares::prefix}_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend spares::held $inst
}
detailed_placement
foreach inst $spares::held {
    $inst setPlacementStatus PLACED
}
