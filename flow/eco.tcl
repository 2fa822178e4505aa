# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

set stage_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/4_2_route.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco: before repair"
report_wns
report_tns
report_wns -min
report_tns -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Fill comes out so that new and resized cells find room, and goes back in
# once they are legal. Only the nets that the repair touched are routed again.
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

global_route -start_incremental
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
puts "eco: hold endpoints under $::env(ECO_HOLD_MARGIN) ps by class: [hold_classes $::env(ECO_HOLD_MARGIN)]"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
detailed_placement
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -output_drc $::env(RESULTS_DIR)/reports/5_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
drt::check_drc -output_file $::env(RESULTS_DIR)/reports/5_eco_check_drc.rpt

save_stage 5_eco

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco: after repair"
report_wns
report_tns
report_wns -min
report_tns -min
