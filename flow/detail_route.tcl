# ============================================================================
# detail_route.tcl  Fill, detailed routes and the router's rule check
# ============================================================================

set stage_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/4_1_global_route.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells carry M1 shapes, so the rows are filled before the wires are
# drawn and the router routes around them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# The router follows the global routes saved by the previous stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(RESULTS_DIR)/reports/4_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
drt::check_drc -output_file $::env(RESULTS_DIR)/reports/4_2_check_drc.rpt
check_antennas
check_placement -verbose

save_stage 4_2_route
