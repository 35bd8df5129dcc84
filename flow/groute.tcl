# Global route

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage $::env(RESULTS_DIR)/cts.odb 1

# Route globally
# Metal2 and Metal3 are held back for pin access, which halves detailed routing on this kit.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/groute_congestion.rpt

# Repair antennas with diodes
estimate_parasitics -global_routing
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $::env(REPORTS_DIR)/groute_antennas.rpt

# Repair timing on the global routes
global_route -start_incremental
estimate_parasitics -global_routing

repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement

# Hold back the early branches of the core clock again, once the repairs have moved cells
if {$::env(GRT_BALANCE_WINDOW) > 0} {
    source [file join [file dirname [info script]] clock_balance.tcl]
    balance_clock_tree clk_core $::env(GRT_BALANCE_WINDOW) $::env(CTS_BALANCE_BUFFER) $::env(CTS_BALANCE_ROUNDS) \
        {estimate_parasitics -global_routing}
    detailed_placement
}
# Insert the spare cells into free sites, with every other cell held
source [file join [file dirname [info script]] spares.tcl]

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/groute_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage groute
save_stage groute
