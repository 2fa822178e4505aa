# ==============================================================================
# flow.sdc  functional timing with scan controls free
# ==============================================================================

set constraints_dir [file dirname [info script]]

# Clocks
# clk_cfg is phase aligned with clk_core and rises with every second clk_core
# edge, so paths between the two are timed as synchronous.
create_clock -name clk_core -period 889  -waveform {0 444.5} [get_ports clk_core]
create_clock -name clk_cfg  -period 1778 -waveform {0 889}   [get_ports clk_cfg]

source [file join $constraints_dir common.sdc]
source [file join $constraints_dir interfaces.sdc]

# Scan and test controls
# Layout times scan_en as an ordinary input, so that the enable gets a buffer
# tree and the shift paths get hold repair.
set_input_delay {*}$core_edge -max 300 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0   [get_ports scan_en]

# test_mode is set before the clocks start and never changes while they run.
# Bound its wire like a reset and drop the hold check.
set_input_delay -clock clk_core 0 [get_ports test_mode]
set_max_delay 1778 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# Resets
# rst_core_n and rst_cfg_n are asynchronous to the clocks and are sampled as
# data by two-flop synchronisers, or reach every register directly in test
# mode. Bound them to one period of the domain's clock and drop the hold check.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg  0 [get_ports rst_cfg_n]
set_max_delay 889  -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1778 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
