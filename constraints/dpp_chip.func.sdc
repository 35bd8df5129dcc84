# Henfield-DPP functional mode, 120 MHz grade

set speed_grade 120
source [file join [file dirname [info script]] dpp_chip.func.tcl]
