# Henfield-DPP scan shift mode, 150 MHz grade

# Scan shifts at 20 MHz at either grade; the grade sets only the crossing bounds of the functional
# clocks that the shared margins name.
set speed_grade 150
source [file join [file dirname [info script]] dpp_chip.shift.tcl]
