# Layout session

source [file join [file dirname [info script]] settings_layout.tcl]

set_thread_count $::env(THREADS)
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source [file join [file dirname [info script]] parts $::env(PART).tcl]
set srams [list $history_master RM_IHPSG13_2P_256x32_c2_bm_bist]
set rcx_rules $platform/IHP_rcx_patterns.rules

# Liberty names: cells, pads, SRAM suffix
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# Read Liberty per corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    lassign [dict get $corner_libraries $corner] cells pads sram_suffix
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner $platform/lib/$pads.lib
    foreach sram $srams {
        read_liberty -corner $corner $sram_dir/lib/${sram}_$sram_suffix.lib
    }
}

# Load a saved stage and its constraints
proc load_stage {odb tree_built} {
    if {![file exists $odb]} {
        error "layout: no database $odb"
    }
    puts "layout: reading $odb"
    read_db $odb
    source $::platform/setRC.tcl
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    set_dont_use $::env(DONT_USE)
    constrain $tree_built
    foreach hook $::env(STAGE_HOOKS) {
        puts "layout: hook $hook"
        uplevel #0 [list source $hook]
    }
}

# Read the SDC, again after the tree so that port budgets follow it
proc constrain {tree_built} {
    set ::clock_tree_built $tree_built
    puts "layout: constraints $::env(SDC_FILE), clock tree built $tree_built"
    uplevel #0 [list read_sdc $::env(SDC_FILE)]
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
    puts "layout: wrote $name.odb and $name.def"
}

# Write the timing summary of a stage
proc report_stage {name} {
    set reports {}
    foreach command {
        {report_worst_slack -max -digits 3}
        {report_worst_slack -min -digits 3}
        {report_tns -max -digits 3}
        {report_tns -min -digits 3}
        {report_clock_latency -digits 3}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        {report_design_area}
        {report_checks -path_delay max -format full_clock_expanded -digits 3}
        {report_checks -path_delay min -format full_clock_expanded -digits 3}
    } {
        with_output_to_variable text $command
        append reports "==== $command\n$text\n"
        if {[string match report_worst_slack* $command] || [string match report_tns* $command]} {
            puts "layout: $name: $command: [string trim $text]"
        }
    }
    set file [open $::env(REPORTS_DIR)/$name.rpt w]
    puts -nonewline $file $reports
    close $file
    puts "layout: wrote $::env(REPORTS_DIR)/$name.rpt"
}

# Hold the clock insertion delay of the event output registers, counted from the clock pad
# The event outputs are due 12 ns after clk_host at the pad, and the slow output pads take about 4 ns of that.
proc check_host_latency {} {
    set pad_pin {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $::env(HOST_CLOCK_PORT)]]] {
        if {[string match sg13g2_IOPad* [get_property [get_property $pin instance] ref_name]]} {
            lappend pad_pin $pin
        }
    }
    if {[llength $pad_pin] != 1} {
        error "layout: $::env(HOST_CLOCK_PORT) reaches [llength $pad_pin] pad cells, not one"
    }
    set start [get_property $pad_pin arrival_max_rise]
    set latency 0.0
    set count 0
    set registers [get_fanin -to [get_ports $::env(HOST_OUTPUTS)] -flat -startpoints_only -only_cells]
    foreach pin [get_pins -of_objects $registers -filter "is_register_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set latency [expr {max($latency, $arrival - $start)}]
        incr count
    }
    set latency [format %.3f $latency]
    puts "layout: event output registers $count, clock insertion delay $latency ns from the pad, limit $::env(HOST_LATENCY_LIMIT) ns"
    if {$count == 0 || $latency > $::env(HOST_LATENCY_LIMIT)} {
        error "layout: event output clock insertion delay $latency ns at $count registers is over the limit or unread"
    }
}
