# ============================================================================
# detail_place.tcl  Electrical repair, legal placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/2_3_spares.odb

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that no port meets logic
# directly. The later repairs remove buffers that they find in the way, port
# buffers too (two in r40), so each net between a port and its buffer is held.
buffer_ports -inputs -outputs
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    $net setDoNotTouch 1
    incr held
}
puts "detail_place: $held nets between ports and their buffers held"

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
