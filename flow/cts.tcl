# Clock tree

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage $::env(RESULTS_DIR)/place.odb 0

# Build the trees
# Non-default rules on the tree made the later repair stop with ODB-0445, so none are applied.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# Buffer clocks that the builder left without a tree
# A clock of a few registers can come out of the builder bare, and sign-off wants a built tree on every clock.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] > $::env(CTS_SMALL_CLOCK)} continue
    set roots {}
    foreach pin $sinks {
        set net [get_nets -of_objects $pin]
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} continue
        set cell [get_property [get_property $driver instance] liberty_cell]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
        dict set roots [get_name $net] 1
    }
    foreach net [dict keys $roots] {
        puts "layout: buffering $net of $name, [llength $sinks] registers"
        insert_buffer -net $net -buffer_cell $::env(CTS_BUFFER) -buffer_name ${name}_root -net_name ${name}_root
    }
}

# Read the constraints again so that port budgets follow the tree
constrain 1
estimate_parasitics -placement

# Repair setup, then hold with the SRAM margin
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
check_host_latency
