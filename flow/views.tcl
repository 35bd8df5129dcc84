# Timing view of one corner

# Each corner is written in a session of its own. With several loaded, the fast view took the slow
# corner's clock-to-output, which hides hold misses where the view is used.
source [file join [file dirname [info script]] layout_setup.tcl]
if {[llength $::env(CORNERS)] != 1} {
    error "layout: views need exactly one corner in CORNERS, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
load_stage $::env(RESULTS_DIR)/final.odb 1
read_spef $::env(RESULTS_DIR)/final_$corner.spef

write_timing_model -corner $corner -library_name dpp_chip_$corner $::env(RESULTS_DIR)/dpp_chip_$corner.lib
puts "layout: wrote dpp_chip_$corner.lib"
