# Layout settings by stage

# Take a value from the environment, else the default here
proc setting {name value} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        set ::env($name) $value
    }
}

# Session
setting THREADS 4
setting CORNERS "slow typ fast"
setting RESULTS_DIR build/pnr/results
setting REPORTS_DIR build/pnr/reports
setting SDC_FILE constraints/dpp_chip_150.func.sdc
setting SHIFT_SDC_FILE constraints/dpp_chip_150.shift.sdc
setting STAGE_HOOKS ""
# The output pin of sg13g2_dlygate4sd2_1 lies so near its VDD rail that the router left Metal1
# spacing markers on two of them, so hold repair uses the other delay cells.
setting DONT_USE "sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd2_1"

# Placement
setting FLOORPLAN_ODB $::env(RESULTS_DIR)/floorplan.odb
setting PLACE_DENSITY 0.60
setting PLACE_SEED 1
setting PLACE_PAD_LEFT 0
setting PLACE_PAD_RIGHT 0
setting SCAN_STITCH_TCL ""

# Clock tree
# IHP's Liberty caps fanout at 8, clock buffers included.
setting CTS_CLUSTER_SIZE 8
# No bound on the span between tree cells (0). Bounded at 160 um, the builder strung chains
# of single-fanout repeaters, up to 27 levels below the root, and still could not keep the
# bound (run 20).
setting CTS_BUF_DISTANCE 0
# Transition limit on the clock paths while the tree is built, in ns. The leaves then aim at
# 116 ps on the register clock pins, where the libraries alone gave 84 ps and the builder
# drove 390 leaves with sg13g2_inv_8. The clock trees are the largest share of the core's
# power, and the registers need no such edge (run 20).
setting CTS_LEAF_SLEW 0.15
setting CTS_MAX_SKEW 0.30
setting CTS_SMALL_CLOCK 10
setting CTS_BUFFER sg13g2_buf_4
setting CORE_CLOCK_PAD u_pad_clk_core
setting CORE_TRUNK_UNIT u_core.u_datapath.
setting CORE_TRUNK_SPREAD 6.0
# Clock nets run on the two upper layers, whose resistance is a third of Metal2's, so their delay
# after routing follows the estimate, which takes Metal4's values.
setting CLOCK_ROUTING_LAYERS Metal4-Metal5
setting CLOCK_WIRE_LAYER Metal4
# The core clock's sinks are held within these windows at the slow corner, after the tree is
# built and again on the global routes (0 for off).
setting CTS_BALANCE_WINDOW 0.25
setting GRT_BALANCE_WINDOW 0.25
# Window, buffer and step of the last balance of each clock, in the ECO on the extracted routed
# tree (empty for off). The ADC and host clocks' SRAM clock pins are left alone there, and
# their leaves are held back by a stronger buffer with a smaller step: at the slow corner
# sg13g2_buf_1 adds about 0.3 ns in front of a leaf of eight flops, more than their windows.
setting ECO_BALANCE_WINDOWS {clk_core 0.28 sg13g2_buf_1 0.15 clk_adc 0.15 sg13g2_buf_2 0.08 \
    clk_host 0.12 sg13g2_buf_2 0.08}
setting CTS_BALANCE_BUFFER sg13g2_buf_1
setting CTS_BALANCE_ROUNDS 8
setting HOST_CLOCK_PORT clk_host
setting HOST_OUTPUTS {host_evt_data* host_evt_valid}
setting HOST_LATENCY_LIMIT 3.5
# Options of the tree builder and of hold repair that the tool set supplies
setting CTS_EXTRA_ARGS ""
setting HOLD_REPAIR_ARGS ""

# Timing repair
# The worst setup path moved by up to 0.36 ns between layouts of the same netlist, so setup
# repair keeps 0.3 ns in hand.
setting SETUP_SLACK_MARGIN 0.30
# Hold into the SRAMs needs about 0.1 ns more than the flops.
setting HOLD_SLACK_MARGIN 0.1
# Shift hold is repaired before the functional repair, whose 0.1 ns covers the SRAM inputs in
# both modes, so a smaller margin serves here.
setting SHIFT_HOLD_SLACK_MARGIN 0.05

# Global route
setting ROUTING_LAYERS Metal2-Metal5
setting LAYER_ADJUSTMENTS {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
setting ANTENNA_DIODE sg13g2_antennanp
setting ANTENNA_MARGIN 10

# Detailed route
setting DETAILED_ROUTE_BOTTOM Metal1
setting DETAILED_ROUTE_TOP Metal5
setting ROUTE_SEED 0
# Decap cells break Metal1 spacing (M1.b) next to the rails, so fill only.
setting FILL_CELLS "sg13g2_fill_2 sg13g2_fill_1"

# Finish
setting FINISH_ODB $::env(RESULTS_DIR)/droute.odb
# The kit's extraction rules are nominal only. The corner files scale their capacitance by the spread
# of the kit's other rule sets.
setting RC_SPREAD {slow 1.12 typ 1.0 fast 0.88}

# ECO
setting ECO_ODB $::env(RESULTS_DIR)/final.odb
# One file per corner, CORNER standing for its name
setting ECO_SPEF $::env(RESULTS_DIR)/final_CORNER.spef
setting ECO_ANTENNA_ROUNDS 3
