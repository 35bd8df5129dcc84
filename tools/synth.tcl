# Chip synthesis

set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

set_thread_count $::env(NUM_CORES)

# Read libraries, macros last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
}

# Bar pads as buffers, plus the platform's own dont-use list
set dont_use [list sg13g2_IOPad*]
set config [open $::env(PLATFORM_DIR)/config.mk]
set text [string map [list "\\\n" " "] [read $config]]
close $config
foreach {match cells} [regexp -all -inline -line {^\s*export\s+DONT_USE_CELLS\s*\+?\??=\s*(.*)$} $text] {
    lappend dont_use {*}$cells
}
puts "synth: dont_use $dont_use"
set_dont_use $dont_use

# Free the scan clock gate, which the library marks dont-use but the RTL instantiates
unset_dont_use sg13g2_slgcp_1

# Keep every register under its source name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units apart so cells can be counted per unit
set_keep_hierarchy -all -across

# Read the design and its operating mode constraints
set define_args {}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
    lappend define_args -define $define
}
read_rtl -top $design {*}$define_args {*}$::env(RTL_FILES)
set sdc_args {}
foreach dir $::env(SDC_READ_DIRS) {
    lappend sdc_args -read_dir $dir
}
read_sdc {*}$sdc_args $::env(SDC_FILE)

# Keep every pad of the ring, read or not
set pads [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*" *]
puts "synth: [llength $pads] pads kept"
set_dont_touch $pads

puts "synth: building $design"
file delete -force $results/stages
synthesize -stages $results/stages

# Write netlist and reference
write_netlist -flat -paths $results/$design.synth.v
write_reference -all_boxes -findings $results/$design.ref.findings $results/$design.ref.v

# Report area, timing and counts
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_checks -path_count 5 > $reports/checks.txt
report_check_types -violators > $reports/check_types.txt
report_estimate > $reports/estimate.txt
report_self_check > $reports/self_check.txt
write_cell_counts -netlist $results/$design.synth.v -top $design $reports/cell_counts.txt

# Count cells per unit, by the first three levels of each instance path
set counts [open $reports/cell_counts.txt]
foreach line [split [read $counts] "\n"] {
    if {[regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell] && $count > 0} {
        set cell_area($cell) [expr {$area / $count}]
    }
}
close $counts
set netlist [open $results/$design.synth.v]
foreach line [split [read $netlist] "\n"] {
    if {![regexp {^\s+(\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} {
        continue
    }
    if {[string match sg13g2_IOPad* $cell]} {
        set unit "(pads)"
    } else {
        set unit [join [lrange [split $name .] 0 end-1] .]
        set unit [regsub -all {\[\d+\]} [join [lrange [split $unit .] 0 2] .] {[*]}]
        if {$unit eq ""} {
            set unit "(top)"
        }
    }
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_area($unit) 0.0
        set unit_macros($unit) 0
    }
    if {[string match RM_IHPSG13_* $cell]} {
        incr unit_macros($unit)
    } else {
        incr unit_cells($unit)
    }
    if {[info exists cell_area($cell)]} {
        set unit_area($unit) [expr {$unit_area($unit) + $cell_area($cell)}]
    }
}
close $netlist
set report [open $reports/units.txt w]
puts $report [format "%-44s %8s %7s %14s" unit cells macros "area (um2)"]
set total_cells 0
foreach unit [lsort [array names unit_cells]] {
    puts $report [format "%-44s %8d %7d %14.1f" $unit $unit_cells($unit) $unit_macros($unit) $unit_area($unit)]
    if {$unit ne "(pads)"} {
        incr total_cells $unit_cells($unit)
    }
}
puts $report [format "%-44s %8d" "total without pads" $total_cells]
close $report
puts "synth: wrote $results/$design.synth.v"
