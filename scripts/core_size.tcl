# Core and die size from a netlist

source [file join [file dirname [info script]] .. flow floorplan_settings.tcl]

set netlist $::env(NETLIST)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "dpp_chip"}]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $netlist
link_design $top

# Sum areas by kind
# Every flop is counted at the size of the scan flop that will replace it.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
set cell_area 0.0
set cell_count 0
set scan_extra 0.0
set sram_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr sram_count
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match sg13g2_dfrbp* [$master getName]]} {
            set scan_extra [expr {$scan_extra + $scan_area - $area}]
        }
    }
}
puts [format "standard cells      %8d  %12.1f um2" $cell_count $cell_area]
puts [format "SRAM macros         %8d  %12.1f um2" $sram_count $sram_area]

# Add the scan flops and the allowance for tree and repair
set allowance_pct [expr {[info exists ::env(ALLOWANCE_PCT)] ? $::env(ALLOWANCE_PCT) : 8.0}]
set allowance [expr {$cell_area * $allowance_pct / 100.0}]
puts [format "scan flops          %8s  %12.1f um2" "" $scan_extra]
puts [format "tree and repair     %7.0f%%  %12.1f um2" $allowance_pct $allowance]
set cell_area [expr {$cell_area + $scan_extra + $allowance}]

# Solve for the side at the target utilization
set usable [expr {1.0 - $keepout_fraction * $keepout_fraction}]
set side [expr {sqrt(($cell_area + $sram_area) / ($target_utilization * $usable))}]
set quantum 30.24
set side_rounded [expr {ceil($side / $quantum) * $quantum}]
puts [format "core side at %.0f%%   %12.2f um, rounded to %.2f um" [expr {100 * $target_utilization}] $side $side_rounded]

# Size the die from the core and from the pad ring
set ring_depth [expr {$io_bondpad_size + $io_sealring_offset + $io_pad_length}]
set die_from_core [expr {ceil($core_side + 2 * ($ring_depth + $core_to_pad))}]
set die_from_pads [expr {2 * ($ring_depth) + $io_pads_per_side * ($io_pad_width + $io_min_gap)}]
puts [format "frozen core side    %12.2f um" $core_side]
puts [format "die from core       %12.2f um" $die_from_core]
puts [format "die from pads       %12.2f um" $die_from_pads]
set core_usable [expr {$core_side * $core_side * $usable}]
puts [format "planned utilization %12.1f %% of the frozen core less the keep-out" \
    [expr {100 * ($cell_area + $sram_area) / $core_usable}]]
