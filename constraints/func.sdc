# ==============================================================================
# func.sdc  functional mode
# ==============================================================================

set constraints_dir [file dirname [info script]]

# Clocks
# clk_cfg is phase aligned with clk_core and rises with every second clk_core
# edge, so paths between the two are timed as synchronous.
create_clock -name clk_core -period 889  -waveform {0 444.5} [get_ports clk_core]
create_clock -name clk_cfg  -period 1778 -waveform {0 889}   [get_ports clk_cfg]

# Mode
# Scan and test inputs are held at their functional values in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir common.sdc]
source [file join $constraints_dir interfaces.sdc]

# Resets
# rst_core_n and rst_cfg_n are asynchronous to the clocks and are sampled as
# data by two-flop synchronisers. Bound the wire to one period of the domain's
# clock and drop the hold check, which has no meaning for an asynchronous pin.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg  0 [get_ports rst_cfg_n]
set_max_delay 889  -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1778 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
