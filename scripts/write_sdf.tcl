# SDF of a final netlist at one corner

# Corner Liberty: cells, pads and the SRAM suffix
set corner $::env(SDF_CORNER)
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libraries $corner]} {
    error "sdf: no corner $corner, choose one of [dict keys $corner_libraries]"
}
lassign [dict get $corner_libraries $corner] cells pads sram_suffix

# Read one corner only
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/$cells.lib $platform/$pads.lib]
foreach macro $::env(SDF_MACROS) {
    lappend libraries $sram_dir/${macro}_$sram_suffix.lib
}
foreach liberty $libraries {
    puts "sdf: $corner reads $liberty"
    read_liberty $liberty
}

read_verilog $::env(SDF_NETLIST)
link_design dpp_chip
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SDF_SPEF)
report_parasitic_annotation

# Time the asynchronous clear and preset arcs too. The timer leaves them out by default and then
# writes a zero reset-to-output delay for every flop.
set sta_preset_clear_arcs_enabled 1

write_sdf -include_typ -digits 4 -no_timestamp $::env(SDF_FILE)
puts "sdf: wrote $::env(SDF_FILE)"
