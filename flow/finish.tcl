# Finishing and hand-off views

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage $::env(FINISH_ODB) 1
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Check placement, routing and antennas
check_placement -verbose
detailed_route -check_only -output_drc $reports/finish_drc.rpt
set antennas [check_antennas -report_file $reports/finish_antennas.rpt]
puts "layout: finish: $antennas antenna violations"

# Extract once, then scale capacitance per corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final_nominal.spef
set source [open $results/final_nominal.spef]
set nominal [read $source]
close $source
if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
    error "layout: no '*C_UNIT 1 PF' line in the extracted SPEF"
}
foreach corner $::env(CORNERS) {
    set scale [dict get $::env(RC_SPREAD) $corner]
    set file [open $results/final_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $results/final_$corner.spef
    puts "layout: final_$corner.spef, capacitance times $scale"
}

# Report timing on the extracted wires
report_stage finish
with_output_to_variable skew {report_clock_skew -digits 3}
puts $skew
check_host_latency

# Write the layout and its views
save_stage final
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $results/final_pg.v
write_sdc $results/final.sdc
write_abstract_lef -bloat_occupied_layers $results/final.lef
puts "layout: wrote final.v, final_pg.v, final.sdc and final.lef"
