# Scan shift mode of either speed grade

source [file join [file dirname [info script]] dpp_chip.grades.tcl]

# Define scan clock
create_clock -name clk_core -period 50.0 [get_ports clk_core]

# Set clock margins
set_clock_uncertainty -setup 1.5 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Hold test_mode high, so that the test clock muxes pass clk_core to every domain and the ADC
# and host clock pins reach nothing.
set_case_analysis 1 [get_ports test_mode]

# Hold rst_n high, as the tester does while it shifts. In test mode rst_n passes the reset
# synchronizers straight to every flop, and a reset in the middle of a shift is no test step.
set_case_analysis 1 [get_ports rst_n]

# Add board and margins
source [file join [file dirname [info script]] dpp_chip.common.tcl]

# Time tester inputs
set tester_inputs [get_ports {adc_a_data[*] adc_a_frame adc_b_data[*] adc_b_frame host_cmd[*] host_evt_ready scan_en}]
set_input_delay -clock clk_core -min 2.0 $tester_inputs
set_input_delay -clock clk_core -max 20.0 $tester_inputs

# Time tester outputs
set tester_outputs [get_ports {host_evt_data[*] host_evt_valid}]
set_output_delay -clock clk_core -min 0.0 $tester_outputs
set_output_delay -clock clk_core -max 20.0 $tester_outputs
