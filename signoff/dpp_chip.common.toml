# Henfield-DPP chip sign-off settings common to every configuration

# Pad views beside the kit's cells
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board load on the host outputs
[[timing.macro_pin]]
name = ["gen_host_evt_data*u_pad/pad", "u_pad_host_evt_valid/pad"]
reason = "the 10 pF board load is above the output pad's Liberty max_capacitance, while its delay tables reach 30 pF"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flip-flops and chains are added in layout, and compared in operation with both test pins low"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a chain segment for half a cycle where a chain passes between clock trees in scan shift"

# Chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted at once and released through a reset synchronizer in each domain"

# Domain resets from the run-control counter
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.pulse"]
modes = ["func"]
reason = "the front-end and link reset pulses enter their reset synchronizers' first stage as data and last 32 core cycles, at least two stages of clk_adc and clk_host"

# Outside pin and control bits
[[crossing]]
scheme = "synchroniser"
from = ["sync", "u_core.u_regs.capture_enable", "u_core.u_regs.reset_busy"]
reason = "sync is an outside pin; the capture enable and the reset busy flag are single bits held for many cycles"

# Channel enables into the ADC domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.chan_en"]
reason = "each channel enable bit has a synchronizer of its own on the capture clock; a bit decides only whether its own channel's samples are stored, and the stored flag travels with the sample, so the bits need not land together"

# Gray pointers
[[crossing]]
scheme = "synchroniser"
from = [
    "u_core.u_input_fifo.write_gray",
    "u_core.u_input_fifo.read_gray",
    "u_core.u_command_fifo.write_gray",
    "u_core.u_command_fifo.read_gray",
    "u_core.u_event_fifo.write_gray_published",
    "u_core.u_event_fifo.read_gray",
]
reason = "FIFO pointers in Gray code change one bit per step"

# FIFO words
[[crossing]]
scheme = "qualified"
from = [
    "u_core.u_input_fifo.gen_entry*.value",
    "u_core.u_input_fifo.gen_entry*.lane_value",
    "u_core.u_command_fifo.gen_entry*.value",
]
reason = "an entry is read only after the synchronized write pointer has passed it, and holds still until the reader moves on"

# Power
[power]
mode = "func"
workload = "test=workload"
