# SDF of a final netlist at one corner

# Read one corner only: cells, pads and SRAMs
set corner $::env(SDF_CORNER)
source [file join [file dirname [file normalize [info script]]] corner_libraries.tcl]
read_corner_libraries $corner $::env(SDF_MACROS) {sdf}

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
