# Floorplan and power grid settings

# The part's history SRAM, its depth and its core side
set part [expr {[info exists ::env(PART)] ? $::env(PART) : "dpp_chip"}]
source [file join [file dirname [info script]] parts $part.tcl]

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $sram_dir/lef/$history_master.lef \
    $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set typical_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_dir/lib/${history_master}_typ_1p20V_25C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
set site CoreSite
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Outline
set target_utilization 0.53
set keepout_fraction 0.25
# Largest NWell and pSD overhang beyond a cell's outline in the kit's cell layouts
set cell_overhang_x 0.30
set cell_overhang_y 0.39
# The core side is the part's (flow/parts), set at its RTL freeze from 53% utilization.
set core_to_pad 45.0

# Pad ring
set io_bondpad_master bondpad_70x70
set io_bondpad_size 70.0
set io_sealring_offset 70.0
set io_pad_length 180.0
set io_pad_width 80.0
set io_pads_per_side 20
set io_min_gap 1.0
set io_corner_master sg13g2_Corner
set io_filler_masters {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Macros
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_halo 10.0
set history_edge_clearance 20.0
set history_column_gap 20.0
set history_back_gap 20.0
set pin_channel_width 70.0
set fifo_edge_clearance 20.0
set fifo_band_gap 40.0

# Power grid
set rail_width 0.44
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 10.0
set tm1_strap_width 4.0
set tm1_strap_pitch 60.0
set tm2_strap_width 4.0
set tm2_strap_pitch 60.0
set sram_strap_width 2.0
set sram_strap_pitch 15.0
set sram_grid_halo 2.0
set pad_strap_width 10.0
set pad_strap_clearance 5.0
set supply_voltage 1.2
set ir_limit_pct 1.6
set full_load_mw 80.0
