# ==============================================================================
# interfaces.sdc  port budgets by interface
# ==============================================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge  [at_mean_arrival clk_cfg]

# Vector stream (clk_core, west)
set vec_in  [get_ports {vec_tvalid vec_tdata[*] vec_tlast}]
set vec_out [get_ports vec_tready]
set_input_delay  {*}$core_edge -max 356 $vec_in
set_input_delay  {*}$core_edge -min 0   $vec_in
set_output_delay {*}$core_edge -max 356 $vec_out
set_output_delay {*}$core_edge -min 0   $vec_out

# Result stream (clk_core, east)
set res_in  [get_ports res_tready]
set res_out [get_ports {res_tvalid res_tdata[*] res_tlast}]
set_input_delay  {*}$core_edge -max 444 $res_in
set_input_delay  {*}$core_edge -min 0   $res_in
set_output_delay {*}$core_edge -max 444 $res_out
set_output_delay {*}$core_edge -min 0   $res_out

# Register interface (clk_cfg, west)
set cfg_in  [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*]
                        cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_out [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready
                        cfg_rvalid cfg_rdata[*] cfg_rresp[*] cfg_irq}]
set_input_delay  {*}$cfg_edge -max 800 $cfg_in
set_input_delay  {*}$cfg_edge -min 0   $cfg_in
set_output_delay {*}$cfg_edge -max 800 $cfg_out
set_output_delay {*}$cfg_edge -min 0   $cfg_out

# Scan data (south)
# The chains are timed against clk_core. clk_cfg rises with a clk_core edge in
# every mode, so this also covers the chain of clk_cfg registers.
set scan_data_in  [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core_edge -max 300 $scan_data_in
set_input_delay  {*}$core_edge -min 0   $scan_data_in
set_output_delay {*}$core_edge -max 300 $scan_data_out
set_output_delay {*}$core_edge -min 0   $scan_data_out
