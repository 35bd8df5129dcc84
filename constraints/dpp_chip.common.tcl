# Board and margins for every mode

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Model board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Bound rst_n and sync to one core period. They change at any time and enter only through
# synchronizers, and hold is cut because no clock launches them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n sync}]

# Give sync a zero delay on the core clock as the start of that bound. Without a clock the
# timer reports its synchronizer's first stage as an unconstrained endpoint, while the bound
# above still decides the path.
set_input_delay 0.0 -clock clk_core [get_ports sync]
set_false_path -hold -from [get_ports {rst_n sync}]
