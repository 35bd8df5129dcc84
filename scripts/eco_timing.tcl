# Timing through the spare cells of a change

source [file join [file dirname [info script]] .. flow layout_setup.tcl]
load_stage $::env(TIMING_ODB) 1
set block [ord::get_db_block]
set mode [lindex [split [file tail $::env(SDC_FILE)] .] end-1]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(TIMING_SPEF)]
}

# Find the spares that the change uses, and each one's output pin
source $::env(ECO_EDITS)
set spares {}
foreach edit $eco_connections {
    set name [lindex $edit 0]
    if {[string match spare_* $name] && [lsearch -exact $spares $name] < 0} {
        lappend spares $name
    }
}
if {[llength $spares] == 0} {
    error "timing: no spare cell in $::env(ECO_EDITS)"
}

# Report the worst setup and hold slack through each output
proc worst {pin corner kind} {
    set paths [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 1]
    set slack {}
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

set lines {}
set worst_setup {}
set worst_hold {}
foreach name $spares {
    set inst [$block findInst $name]
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
    if {$output eq ""} {
        error "timing: $name drives no net"
    }
    foreach corner $::env(CORNERS) {
        set setup [worst $output $corner max]
        set hold [worst $output $corner min]
        foreach {value variable} [list $setup worst_setup $hold worst_hold] {
            if {$value ne "" && ([set $variable] eq "" || $value < [set $variable])} {
                set $variable $value
            }
        }
        set setup [expr {$setup eq "" ? "none" : [format %.3f $setup]}]
        set hold [expr {$hold eq "" ? "none" : [format %.3f $hold]}]
        lappend lines [format "%-8s %-6s %-28s %-18s %10s %10s" $mode $corner $name \
            [[$inst getMaster] getName] $setup $hold]
    }
}

set file [open $::env(TIMING_REPORT) w]
puts $file [format "%-8s %-6s %-28s %-18s %10s %10s" mode corner spare cell "setup (ns)" "hold (ns)"]
puts $file [join $lines \n]
close $file
puts "timing: $mode $::env(CORNERS): [llength $spares] spares, worst setup $worst_setup ns, worst hold $worst_hold ns"
puts "timing: wrote $::env(TIMING_REPORT)"
