# Keep-out clearance ECO

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage $::env(KEEPOUT_START_ODB) 1
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Read the start's extracted wires for the timing before
foreach corner $::env(CORNERS) {
    set spef [string map [list CORNER $corner] $::env(KEEPOUT_START_SPEF)]
    puts "layout: keepout: parasitics $spef"
    read_spef -corner $corner $spef
}
report_stage keepout_before

# Find the keep-out's placement blockage
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepout] != 1} {
    error "layout: keepout: expected one placement blockage, found [llength $keepout]"
}
lassign [lindex $keepout 0] keep_x1 keep_y1 keep_x2 keep_y2
puts "layout: keepout: blockage ($keep_x1 $keep_y1) ($keep_x2 $keep_y2)"

# Widen the blockage by the cells' overhang, in whole sites and rows
# NWell and pSD reach 0.30 um beyond a cell's left and right edges, and NWell 0.39 um
# beyond its top. These are the largest overhangs in the kit's cell layouts.
set overhang_x [ord::microns_to_dbu 0.30]
set overhang_y [ord::microns_to_dbu 0.39]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set widen_x [expr {int(ceil(double($overhang_x) / $site_width)) * $site_width}]
set widen_y [expr {int(ceil(double($overhang_y) / $row_height)) * $row_height}]
set wide_x1 [expr {$keep_x1 - $widen_x}]
set wide_y1 [expr {$keep_y1 - $widen_y}]
odb::dbBlockage_create $block $wide_x1 $wide_y1 $keep_x2 $keep_y2
puts "layout: keepout: widened by $widen_x west and $widen_y south to ($wide_x1 $wide_y1) ($keep_x2 $keep_y2)"

# Shorten the rows that now run into it
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $wide_y1 || [$box yMin] >= $keep_y2 || [$box xMax] <= $wide_x1} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    set sites [expr {($wide_x1 - [$box xMin]) / $site_width}]
    odb::dbRow_destroy $row
    incr trimmed
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites $site_width
    }
}
puts "layout: keepout: $trimmed rows shortened"

# Record every cell as it stands, then take the fill out
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# Free the cells that overlap the widened blockage, hold the rest
set moving {}
set held {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ne "PLACED"} continue
    set box [$inst getBBox]
    if {[$box xMax] > $wide_x1 && [$box xMin] < $keep_x2 && [$box yMax] > $wide_y1 && [$box yMin] < $keep_y2} {
        lappend moving $inst
    } else {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "layout: keepout: [llength $moving] cells overlap the widened blockage"
if {[llength $moving] == 0} {
    error "layout: keepout: no cell overlaps the widened blockage"
}

# Move them to the nearest legal sites
global_route -start_incremental
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set report [open $reports/keepout_moves.txt w]
foreach inst $moving {
    set name [$inst getName]
    lassign [dict get $before $name] x y orientation
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    puts $report [format "%s %s (%d %d) %s -> (%d %d) %s, %.2f um" $name [[$inst getMaster] getName] \
        $x $y $orientation $new_x $new_y [$inst getOrient] [ord::dbu_to_microns $distance]]
}
close $report

# Drop the wires of the moved cells' nets
set touched {}
foreach inst $moving {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set file [open $reports/keepout_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "layout: keepout: [llength $moving] cells moved, [dict size $touched] nets to reroute"
global_route -end_incremental

# Route the dropped nets, and repeat antenna repair where they changed
detailed_route -bottom_routing_layer $::env(DETAILED_ROUTE_BOTTOM) -top_routing_layer $::env(DETAILED_ROUTE_TOP) \
    -or_seed $::env(ROUTE_SEED) -output_drc $reports/keepout_drc.rpt -verbose 1
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    set antennas [check_antennas -report_file $reports/keepout_antennas.rpt]
    puts "layout: keepout: round $round, $antennas antenna violations"
    if {$antennas == 0} break
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -bottom_routing_layer $::env(DETAILED_ROUTE_BOTTOM) -top_routing_layer $::env(DETAILED_ROUTE_TOP) \
        -or_seed $::env(ROUTE_SEED) -output_drc $reports/keepout_drc.rpt -verbose 1
}

# Fill the rows again and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage keepout
