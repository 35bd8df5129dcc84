# Henfield-DPP functional mode, 150 MHz grade

set speed_grade 150
source [file join [file dirname [info script]] dpp_chip.func.tcl]
