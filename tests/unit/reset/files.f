../../../rtl/gme_reset_sync.sv
../../../rtl/gme_clock_gate.sv
../../../rtl/gme_field_ram.sv
../../../rtl/gme_weight_ram.sv
../../../rtl/gme_recip.sv
../../../rtl/gme_project.sv
../../../rtl/gme_resid.sv
../../../rtl/gme_monomial.sv
../../../rtl/gme_lane.sv
../../../rtl/gme_solver_matrix.sv
../../../rtl/gme_solver_divider.sv
../../../rtl/gme_solver_multiplier.sv
../../../rtl/gme_solver.sv
../../../rtl/gme_vec_in.sv
../../../rtl/gme_field_buf.sv
../../../rtl/gme_seq.sv
../../../rtl/gme_weight_map.sv
../../../rtl/gme_res_out.sv
../../../rtl/gme_cfg_regs.sv
../../../rtl/douz_gme.sv
../../../tb/models/fakeram7_2048x39.sv
../../../tb/models/fakeram7_256x256.sv
douz_gme_reset_tb.sv
