# ============================================================================
# detail_place.tcl  Electrical repair, legal placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/2_3_spares.odb

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that no port meets logic
# directly
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns
report_design_area

save_stage 2_place
