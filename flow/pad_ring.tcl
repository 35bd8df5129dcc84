# Pad ring

# Read the pad map
set pad_map [dict create west {} south {} east {} north {}]
set handle [open $pad_map_file]
set rules 0
while {[gets $handle line] >= 0} {
    if {[regexp {^=+(\s+=+)+\s*$} $line]} {
        incr rules
        continue
    }

    # Take the rows of the position table, between its second and third rule lines
    if {$rules != 2 || ![regexp {^\d+\s} $line]} {
        continue
    }
    set fields [regexp -all -inline {\S+} [string map {`` ""} $line]]
    if {[llength $fields] != 5} {
        error "pad map: cannot read the row '$line'"
    }
    foreach side {west south east north} name [lrange $fields 1 end] {
        dict lappend pad_map $side $name
    }
}
close $handle
dict for {side names} $pad_map {
    if {[llength $names] != $io_pads_per_side} {
        error "pad map: $side side has [llength $names] pads"
    }
}

set block [ord::get_db_block]

# Find the pad of each signal and supply
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set spare [dict create]
dict for {name master} $supply_masters {
    set instances {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend instances [$inst getName]
        }
    }
    dict set spare $name [lsort -dictionary $instances]
}

# Find the pad on a signal port
proc signal_pad {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "pad map: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [[$iterm getInst] getName]
        }
    }
    error "pad map: port $port reaches no pad"
}

set side_pads [dict create]
foreach side {west south east north} {
    set instances {}
    foreach name [dict get $pad_map $side] {
        if {[dict exists $spare $name]} {
            set free [dict get $spare $name]
            if {[llength $free] == 0} {
                error "pad map: more $name pads than the netlist holds"
            }
            lappend instances [lindex $free 0]
            dict set spare $name [lrange $free 1 end]
        } else {
            lappend instances [signal_pad $block $name]
        }
    }
    dict set side_pads $side $instances
}
dict for {name free} $spare {
    if {[llength $free] > 0} {
        error "pad map: $name pads left over: $free"
    }
}

# Build the pad rows
set io_offset [expr {$io_bondpad_size + $io_sealring_offset}]
make_fake_io_site -name IOLibSite -width 1 -height $io_pad_length
make_fake_io_site -name IOLibCSite -width $io_pad_length -height $io_pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $io_offset

# Place each side from its named corner
# Pads sit at whole-micron positions, so every gap can be filled with the 1 um filler.
set row_start [expr {$io_offset + $io_pad_length}]
set row_length [expr {$die_side - 2 * $row_start}]
set slot [expr {$row_length / $io_pads_per_side}]
if {$slot - $io_pad_width < $io_min_gap} {
    error "pad ring: slot of [format %.2f $slot] um leaves too small a gap"
}
set rows {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH}
dict for {side row} $rows {
    set position 0
    foreach inst [dict get $side_pads $side] {
        set offset [expr {round($row_start + $position * $slot + ($slot - $io_pad_width) / 2.0)}]
        place_pad -row $row -location $offset $inst
        incr position
    }
}
place_corners $io_corner_master

# Fill the gaps between pads
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_filler_masters
}

# Join the ring rails to the supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# Put a bond pad outside each pad
set all_pads [concat {*}[dict values $side_pads]]
place_bondpad -bond $io_bondpad_master -offset [list 5.0 [expr {-$io_bondpad_size}]] $all_pads

# Move signal ports down to Metal5 of their bond pads. Signals keep to Metal1 to Metal5, and
# the bond pad's pin covers every layer from Metal2 up, so the port lies on its Metal5 shape.
set port_layer [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set rects {}
        foreach box [$bpin getBoxes] {
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach rect $rects {
            odb::dbBox_create $pin $port_layer {*}$rect
        }
        $pin setPlacementStatus FIRM
        incr moved
    }
}
puts "pad ring: $moved signal ports on Metal5"
remove_io_rows
