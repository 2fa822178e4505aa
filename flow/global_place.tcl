# ============================================================================
# global_place.tcl  Timing-driven global placement before stitching
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/1_3_scan.odb

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------
# The RAMs' pin wires leave each channel between a pair through its south
# end, where global routes ran a track short. For this placement only, cells
# below each mouth stand at a lower density. The blockages go again before
# the database is saved, because the taps under them would fail the
# placement checks.
set block [ord::get_db_block]
set field_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        lappend field_rams [list [[$inst getBBox] xMin] $inst]
    }
}
set field_rams [lmap item [lsort -integer -index 0 $field_rams] { lindex $item 1 }]

set mouths {}
foreach {near far} $field_rams {
    set x0 [expr {[dbu [[$near getBBox] xMax]] - $::env(CHANNEL_MOUTH_MARGIN)}]
    set x1 [expr {[dbu [[$far getBBox] xMin]] + $::env(CHANNEL_MOUTH_MARGIN)}]
    set y1 [expr {[dbu [[$near getBBox] yMin]] - $::env(MACRO_ROWS_HALO_Y)}]
    set y0 [expr {$y1 - $::env(CHANNEL_MOUTH_DEPTH)}]
    set mouth [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
    $mouth setMaxDensity $::env(CHANNEL_MOUTH_DENSITY)
    lappend mouths $mouth
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

foreach mouth $mouths {
    odb::dbBlockage_destroy $mouth
}

save_stage 2_1_global
