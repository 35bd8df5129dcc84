# Placement

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage $::env(FLOORPLAN_ODB) 0

# Place globally, timing-driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) \
    -pad_left $::env(PLACE_PAD_LEFT) -pad_right $::env(PLACE_PAD_RIGHT)

# Stitch scan chains by location, then settle their wires
if {$::env(SCAN_STITCH_TCL) ne ""} {
    puts "layout: scan stitch $::env(SCAN_STITCH_TCL)"
    uplevel #0 [list source $::env(SCAN_STITCH_TCL)]
    global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) \
        -random_seed $::env(PLACE_SEED) -pad_left $::env(PLACE_PAD_LEFT) -pad_right $::env(PLACE_PAD_RIGHT)
}

# Build the scan enable and reset trees once, as balanced trees of fanout 8
source [file join [file dirname [info script]] fanout_trees.tcl]

# Repair slew, load and fanout
# Ports under case analysis (scan_en, test_mode) would keep all their loads without -case_ports.
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement
improve_placement -random_seed $::env(PLACE_SEED)
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
