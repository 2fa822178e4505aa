# ============================================================================
# report_timing.tcl  Timing of a layout stage in one mode at SS
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

# Clocks are ideal before the tree, so these figures leave out skew and
# insertion delay.
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/reports/$::env(REPORT_STAGE)_timing.rpt
puts "report_timing: $::env(REPORT_STAGE) against $::env(SDC_FILE)"

report_wns > $report
report_tns >> $report
report_wns -min >> $report
report_tns -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 1 >> $report
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

report_wns
report_tns
report_wns -min
report_tns -min
