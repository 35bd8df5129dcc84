# Noise cures once, on the global routes
# The layout tool buffers nets ahead of reset pins and block inputs that switching neighbours
# could throw. Done on the placement estimate, the clock tree stage's setup repair removes many
# of those buffers and cures again elsewhere, and the global-route stage cures on top, which
# stacked repeaters on the datapath reset tree (873 buffers, 31 deep in release 1.3). The cure
# is left to the stages that see routes. The setting is kept in the database, so each stage
# sets it.
set stage [file tail $::env(RESULTS_DIR)]
if {$stage in {floorplan place cts}} {
    set_signoff_parts -noise_cures 0
    puts "layout: noise cures off in $stage"
} else {
    set_signoff_parts -reset
    puts "layout: noise cures by default in $stage"
}
