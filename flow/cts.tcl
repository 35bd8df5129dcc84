# Clock tree

source [file join [file dirname [info script]] layout_setup.tcl]
load_stage $::env(RESULTS_DIR)/place.odb 0

# Place the unit gates on the core clock trunk
# The free-running part of clk_core is kept to a straight trunk from its pad to the middle of
# the datapath. Each gate on the root moves to the trunk point nearest its own sinks, so the
# long wires out to a unit hang below its gate and toggle only while the gate is open.
proc trunk_point {from to x y} {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set t [expr {(($x - $x0) * $dx + ($y - $y0) * $dy) / double($dx * $dx + $dy * $dy)}]
    set t [expr {min(1.0, max(0.0, $t))}]
    return [list [expr {$x0 + $t * $dx}] [expr {$y0 + $t * $dy}] $t]
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pad [$block findInst $::env(CORE_CLOCK_PAD)]
set root_net [[$pad findITerm p2c] getNet]

# Start at the core edge nearest the pad, end at the centroid of the datapath flops
lassign [instance_centre $pad] pad_x pad_y
set start_x [expr {min(max($pad_x, [$core xMin]), [$core xMax])}]
set start_y [expr {min(max($pad_y, [$core yMin]), [$core yMax])}]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string first $::env(CORE_TRUNK_UNIT) [$inst getName]] != 0} continue
    if {![[$inst getMaster] isSequential]} continue
    lassign [instance_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
if {$count == 0} {
    error "layout: no flops under $::env(CORE_TRUNK_UNIT) to end the trunk at"
}
set trunk_from [list $start_x $start_y]
set trunk_to [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
puts [format "layout: core clock trunk from (%.1f, %.1f) to (%.1f, %.1f) um" \
    [expr {$start_x / $micron}] [expr {$start_y / $micron}] \
    [expr {[lindex $trunk_to 0] / $micron}] [expr {[lindex $trunk_to 1] / $micron}]]

# Move each root gate to the trunk point nearest the centroid of its sinks
set moved 0
set taps {}
foreach iterm [$root_net getITerms] {
    set gate [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match *lgcp* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach sink [$gated_net getITerms] {
        if {[$sink getInst] eq $gate} continue
        lassign [instance_centre [$sink getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {$sinks == 0} continue
    lassign [trunk_point $trunk_from $trunk_to [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]] x y t
    lappend taps [list $t $gate $x $y]
}

# Spread gates that share a tap along the trunk's normal, then legalize
set spread [expr {round($::env(CORE_TRUNK_SPREAD) * $micron)}]
set normal_x [expr {-([lindex $trunk_to 1] - $start_y)}]
set normal_y [expr {[lindex $trunk_to 0] - $start_x}]
set normal_length [expr {hypot($normal_x, $normal_y)}]
set index 0
foreach tap [lsort -real -index 0 $taps] {
    lassign $tap t gate x y
    set offset [expr {(($index % 9) - 4) * $spread / $normal_length}]
    set x [expr {round($x + $offset * $normal_x)}]
    set y [expr {round($y + $offset * $normal_y)}]
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    incr index
    incr moved
}
puts "layout: $moved gates on the core clock root placed on the trunk"
detailed_placement
check_placement -verbose

# Build the trees
# Non-default rules on the tree made the later repair stop with ODB-0445, so none are applied.
# The leaves aim at CTS_LEAF_SLEW at the registers, which the builder takes from the clock
# path's transition limit; the limit lasts for this session only.
set cts_args {}
if {$::env(CTS_BUF_DISTANCE) > 0} {
    lappend cts_args -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
if {$::env(CTS_LEAF_SLEW) > 0} {
    set_max_transition $::env(CTS_LEAF_SLEW) -clock_path [all_clocks]
}
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none {*}$cts_args {*}$::env(CTS_EXTRA_ARGS)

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

# Hold back the early branches of the core clock
if {$::env(CTS_BALANCE_WINDOW) > 0} {
    source [file join [file dirname [info script]] clock_balance.tcl]
    balance_clock_tree clk_core $::env(CTS_BALANCE_WINDOW) $::env(CTS_BALANCE_BUFFER) $::env(CTS_BALANCE_ROUNDS) \
        {estimate_parasitics -placement}
    detailed_placement
    estimate_parasitics -placement
}

# Repair setup, then hold with the SRAM margin
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
check_host_latency
