# ==============================================================================
# shift.sdc  scan shift mode
# ==============================================================================

set constraints_dir [file dirname [info script]]

# Clocks
# Both clocks shift at 200 MHz, rising together.
create_clock -name clk_core -period 5000 -waveform {0 2500} [get_ports clk_core]
create_clock -name clk_cfg  -period 5000 -waveform {0 2500} [get_ports clk_cfg]

# Mode
# The tester holds test_mode and scan_en high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir common.sdc]
source [file join $constraints_dir interfaces.sdc]

# Resets
# With test_mode high the reset pins bypass the synchronisers and reach every
# register of their domain, but they still change with no relation to the
# clocks. Bound them to half the shift period and drop the hold check.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg  0 [get_ports rst_cfg_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
