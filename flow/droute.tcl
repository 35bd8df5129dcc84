# Detailed route

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage $::env(RESULTS_DIR)/groute.odb 1

# Fill the rows before routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route in detail
detailed_route -bottom_routing_layer $::env(DETAILED_ROUTE_BOTTOM) -top_routing_layer $::env(DETAILED_ROUTE_TOP) \
    -or_seed $::env(ROUTE_SEED) -output_drc $::env(REPORTS_DIR)/droute_drc.rpt -verbose 1

# Check antennas and wiring
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/droute_antennas.rpt]
puts "layout: droute: $antennas antenna violations"

save_stage droute
