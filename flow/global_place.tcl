# ============================================================================
# global_place.tcl  Timing-driven global placement before stitching
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/1_3_scan.odb

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

save_stage 2_1_global
