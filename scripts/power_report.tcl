# Power of one workload

# Read the corner's views
foreach liberty $::env(POWER_LIBS) {
    read_liberty $liberty
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# Add parasitics when the layout has them
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

# Annotate the measurement window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6

# Write each instance's power and the free-running part of the core clock tree
if {[info exists ::env(POWER_BREAKDOWN)] && $::env(POWER_BREAKDOWN) ne ""} {
    report_power -instances [get_cells *] -digits 6 > $::env(POWER_BREAKDOWN).instances

    # Walk the core clock from its pad through buffers and inverters, up to the first sinks
    set root_file [open $::env(POWER_BREAKDOWN).root w]
    set queue [list [get_nets -of_objects [get_pins $::env(POWER_CLOCK_PIN)]]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                puts $root_file "buffer [get_full_name $cell] $master"
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                puts $root_file "sink [get_full_name $cell] $master"
            }
        }
    }
    close $root_file
    puts "power: breakdown written to $::env(POWER_BREAKDOWN).instances and .root"
}
