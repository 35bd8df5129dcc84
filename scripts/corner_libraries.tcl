# Liberty of one corner: standard cells, pads and the named SRAMs, as the layout's timing views
# pair them. Sourced by the timer scripts that read one corner to a run.

set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# Read the corner's views, each named in the log after LABEL
proc read_corner_libraries {corner macros label} {
    global corner_libraries
    if {![dict exists $corner_libraries $corner]} {
        error "$label: no corner $corner, choose one of [dict keys $corner_libraries]"
    }
    lassign [dict get $corner_libraries $corner] cells pads sram_suffix
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set libraries [list $platform/$cells.lib $platform/$pads.lib]
    foreach macro $macros {
        lappend libraries $sram_dir/${macro}_$sram_suffix.lib
    }
    foreach liberty $libraries {
        puts "$label: $corner reads $liberty"
        read_liberty $liberty
    }
}
