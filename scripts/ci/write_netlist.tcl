# ==============================================================================
# write_netlist.tcl  Verilog netlist of a placed DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(OUT)
