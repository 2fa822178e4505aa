../../../rtl/gme_project.sv
../../../rtl/gme_recip.sv
../../../rtl/gme_resid.sv
../../../rtl/gme_monomial.sv
../../../rtl/gme_lane.sv
tb_datapath.sv
