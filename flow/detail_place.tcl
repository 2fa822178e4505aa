# ============================================================================
# detail_place.tcl  Electrical repair, legal placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/2_2_stitch.odb

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------
# Clocks are still ideal here, so the figures leave out skew and insertion.
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/reports/2_place_timing.rpt
report_tns > $report
report_wns >> $report
report_tns -min >> $report
report_wns -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

report_wns
report_tns
report_design_area

save_stage 2_place
