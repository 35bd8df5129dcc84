# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/pnr/results/final.def"}]
set image [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "[file rootname $def].png"}]

# Read the kit views and the layout
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
        $platform/lef/bondpad_70x70.lef $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
        $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $def

# Draw the whole die without fill
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
# The viewer writes only to a full path.
set image [file normalize $image]
file delete $image
save_image -resolution 2.0 $image
if {![file exists $image]} {
    puts "picture: no image written to $image"
    exit 1
}
puts "picture: wrote $image"
