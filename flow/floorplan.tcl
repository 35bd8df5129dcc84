# Floorplan stage

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/floorplan_settings.tcl

set netlist $::env(NETLIST)
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$project_dir/build/floorplan"}]
set pad_map_file $project_dir/doc/pads.rst
file mkdir $results_dir
set_thread_count $thread_count

# Read the design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $typical_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design dpp_chip
puts "floorplan: linked [llength [[ord::get_db_block] getInsts]] instances"

# Outline
# The core origin is kept on a 3.36 um step so that rows meet the Metal1 and Metal2 tracks.
set ring_depth [expr {$io_bondpad_size + $io_sealring_offset + $io_pad_length}]
set die_side [expr {ceil($core_side + 2 * ($ring_depth + $core_to_pad))}]
set core_origin [expr {floor(($die_side - $core_side) / 2.0 / 3.36) * 3.36}]
set core_top [expr {$core_origin + $core_side}]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_origin $core_origin $core_top $core_top] -site $site
source $platform_dir/make_tracks.tcl
puts [format "floorplan: die %.2f um, core %.2f um at %.2f um" $die_side $core_side $core_origin]

# Pad ring
source $flow_dir/pad_ring.tcl
puts "floorplan: pad ring placed"

# Snap a macro corner to the site or row grid
proc snap {value step mode} {
    set steps [expr {($value - $::core_origin) / $step}]
    switch $mode {
        floor { set steps [expr {floor($steps + 1e-6)}] }
        ceil { set steps [expr {ceil($steps - 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$::core_origin + $steps * $step}]
}

# Place an SRAM with its halo
proc place_sram {inst x y orientation} {
    place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
    set halo [ord::microns_to_dbu $::macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# History block
# Rows are numbered from the north. Rows 1 and 3 face south (R0) and rows 2 and 4 face
# north (MX), so each pair turns its pins into one shared channel. Channel i sits in the
# west column for bus A (0 to 3) and the east column for bus B (4 to 7), with channels 0
# and 4 in the south row nearest the front end.
set block [ord::get_db_block]
set history_width [ord::dbu_to_microns [[[ord::get_db] findMaster $history_master] getWidth]]
set history_height [ord::dbu_to_microns [[[ord::get_db] findMaster $history_master] getHeight]]
set row_bottom [dict create]
dict set row_bottom 1 [snap [expr {$core_top - $history_edge_clearance - $history_height}] 3.78 floor]
dict set row_bottom 2 [snap [expr {[dict get $row_bottom 1] - $pin_channel_width - $history_height}] 3.78 round]
dict set row_bottom 3 [snap [expr {[dict get $row_bottom 2] - $history_back_gap - $history_height}] 3.78 floor]
dict set row_bottom 4 [snap [expr {[dict get $row_bottom 3] - $pin_channel_width - $history_height}] 3.78 round]
set history_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $history_master} {
        continue
    }
    if {![regexp {gen_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
        error "floorplan: history SRAM [$inst getName] has no channel index"
    }
    set column [expr {$channel / 4}]
    set row [expr {4 - $channel % 4}]
    set x [snap [expr {$core_origin + $history_edge_clearance + $column * ($history_width + $history_column_gap)}] 0.48 ceil]
    set orientation [expr {$row % 2 ? "R0" : "MX"}]
    place_sram $inst $x [dict get $row_bottom $row] $orientation
    incr history_count
}
if {$history_count != 8} {
    error "floorplan: found $history_count history SRAMs"
}

# Event FIFO pair
# The low half faces south over the shared channel and the high half faces north. Where the
# pair's west edge comes within a pin channel of the history block's east edge, the band
# between them is the only way from the block's east side to the south and west, so it opens
# to a pin channel's width.
set fifo_width [ord::dbu_to_microns [[[ord::get_db] findMaster $fifo_master] getWidth]]
set fifo_height [ord::dbu_to_microns [[[ord::get_db] findMaster $fifo_master] getHeight]]
set fifo_x [snap [expr {$core_top - $fifo_edge_clearance - $fifo_width}] 0.48 floor]
set history_east 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $history_master} {
        set history_east [expr {max($history_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
    }
}
set band_gap $fifo_band_gap
if {$fifo_x - $history_east < $pin_channel_width} {
    set band_gap [expr {max($fifo_band_gap, $pin_channel_width)}]
}
puts [format "floorplan: FIFO %.2f um east of the history block, band of %.1f um above it" \
    [expr {$fifo_x - $history_east}] $band_gap]
set fifo_upper [snap [expr {[dict get $row_bottom 4] - $band_gap - $fifo_height}] 3.78 floor]
set fifo_lower [snap [expr {$fifo_upper - $pin_channel_width - $fifo_height}] 3.78 round]
set fifo_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $fifo_master} {
        continue
    }
    switch -glob -- [$inst getName] {
        *u_sram_low* { place_sram $inst $fifo_x $fifo_upper R0 }
        *u_sram_high* { place_sram $inst $fifo_x $fifo_lower MX }
        default { error "floorplan: unexpected FIFO SRAM [$inst getName]" }
    }
    incr fifo_count
}
if {$fifo_count != 2} {
    error "floorplan: found $fifo_count event FIFO SRAMs"
}
puts "floorplan: placed $history_count history and $fifo_count FIFO SRAMs"

# Cut the rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Northeast keep-out
# The routing obstructions cover the keep-out itself. The placement blockage is wider by the
# cells' NWell and pSD overhang, rounded up to whole sites and rows, so that no cell layer
# reaches into it.
set keepout_low [expr {$core_top - $keepout_fraction * $core_side}]
set tech [[ord::get_db] getTech]
set keepout_box [list [ord::microns_to_dbu $keepout_low] [ord::microns_to_dbu $keepout_low] \
    [ord::microns_to_dbu $core_top] [ord::microns_to_dbu $core_top]]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}
set core_site [[lindex [$block getRows] 0] getSite]
set site_width [$core_site getWidth]
set row_height [$core_site getHeight]
set widen_x [expr {int(ceil(double([ord::microns_to_dbu $cell_overhang_x]) / $site_width)) * $site_width}]
set widen_y [expr {int(ceil(double([ord::microns_to_dbu $cell_overhang_y]) / $row_height)) * $row_height}]
set blockage_x [expr {[lindex $keepout_box 0] - $widen_x}]
set blockage_y [expr {[lindex $keepout_box 1] - $widen_y}]
odb::dbBlockage_create $block $blockage_x $blockage_y [lindex $keepout_box 2] [lindex $keepout_box 3]
puts [format "floorplan: keep-out blockage from (%.2f, %.2f) um" [ord::dbu_to_microns $blockage_x] \
    [ord::dbu_to_microns $blockage_y]]

# Trim the rows that run into the blockage
# Rows stop at the blockage so that no Metal1 rail or cell is drawn inside the keep-out.
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $blockage_y || [$box xMax] <= $blockage_x} {
        continue
    }
    set sites [expr {($blockage_x - [$box xMin]) / $site_width}]
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    incr removed
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL \
            $sites $site_width
    }
}
puts "floorplan: trimmed $removed rows at the keep-out"

# Swap flops for scan flops ahead of the grid
source $flow_dir/scan_replace.tcl

# Power grid
source $flow_dir/pdn.tcl

# Save the stage
write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
puts "floorplan: wrote $results_dir/floorplan.odb and floorplan.def"
