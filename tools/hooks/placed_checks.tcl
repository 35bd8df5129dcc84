# Placed design checks

set netlist_out $::env(NETLIST_OUT)
set work [file dirname $netlist_out]

# Read libraries and the placed design
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Give the bond pads an empty timing view, because the timing checks refuse a cell
# that no library holds and the kit has no Liberty for them.
set bondpad_lib $work/bondpad.lib
set file [open $bondpad_lib w]
puts $file "library (dpp_bondpad) {
  delay_model : table_lookup;
  time_unit : \"1ns\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_voltage : 1.08;
  nom_temperature : 125;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  cell (bondpad_70x70) {
    area : 4900;
    dont_use : true;
    pin (pad) { direction : inout; capacitance : 0; }
  }
}"
close $file
read_liberty $bondpad_lib

puts "checks: reading $::env(STAGE_INPUT)"
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)

# Write the netlist for the equivalence check
write_verilog $netlist_out
puts "checks: wrote $netlist_out"

# Check core supplies, which are wired from their pads
set supplies_whole 1
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        puts "checks: supply $net is not connected: $result"
        set supplies_whole 0
    } else {
        puts "checks: supply $net connected"
    }
}
check_run -note [list core_supplies [expr {$supplies_whole ? "pass" : "fail"}] "VDD and VSS reach every cell and macro"]

# Check legal placement, macros included, and that every endpoint is clocked and timed
check_run -last {placement clocked timed}
