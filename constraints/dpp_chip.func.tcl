# Functional mode of either speed grade

source [file join [file dirname [info script]] dpp_chip.grades.tcl]

# Define clocks
foreach clock {clk_core clk_adc clk_host} {
    set period [dict get $periods $clock]
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup [setup_margin $period] [get_clocks $clock]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold both test pins low, as in operation, so that the test clock muxes pass the functional
# clocks and the scan path is closed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Add board and margins
source [file join [file dirname [info script]] dpp_chip.common.tcl]

# Time ADC buses at the clk_adc pad
set adc_inputs [get_ports {adc_a_data[*] adc_a_frame adc_b_data[*] adc_b_frame}]
set_input_delay -clock clk_adc -min 1.5 $adc_inputs
set_input_delay -clock clk_adc -max 7.5 $adc_inputs

# Time host link at the clk_host pad
set host_inputs [get_ports {host_cmd[*] host_evt_ready}]
set_input_delay -clock clk_host -min 2.0 $host_inputs
set_input_delay -clock clk_host -max 10.0 $host_inputs

set host_outputs [get_ports {host_evt_data[*] host_evt_valid}]
set_output_delay -clock clk_host -min 0.0 $host_outputs
set_output_delay -clock clk_host -max 13.0 $host_outputs

# Bound the ADC crossings to one core period. clk_adc shares the core oscillator but its phase is
# unknown, and samples, Gray pointers, the capture enable and the front-end reset cross only
# through the input FIFO or synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]

# Bound the host crossings to one core period. clk_host is unrelated to the core, and commands,
# Gray pointers, the link reset and the reset busy flag cross only through the command and event
# FIFOs or synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# Find the history SRAMs and their read data registers by hierarchy, so that both parts' SRAMs match
set history_srams [get_cells -hierarchical -filter "full_name =~ *u_history*u_sram?u_macro" *]
set history_read_data [get_cells -hierarchical -filter "full_name =~ *u_history*u_sram*read_data*" *]

# Give each history SRAM's read data two cycles to its capture register. The reader issues a read
# at most every other cycle and never beside a write, and the register loads only at the second
# edge after the read. The assertions read_gap, read_capture and capture_read in dpp_sram_history
# check both in every bench run.
set_multicycle_path -setup 2 -from $history_srams -to $history_read_data
set_multicycle_path -hold 1 -from $history_srams -to $history_read_data
