# ============================================================================
# channel_taps.tcl  Taps for row pieces that tapcell left short
# ============================================================================

# Rows beside the macros (the field RAM channels, the strip west of the
# weight RAM) can be too short for tapcell's pattern. Every stretch of a row
# that lies farther than TAP_REACH from a tap of its own row gets one.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set reach [um $::env(TAP_REACH)]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site_step [[$row getSite] getWidth]
    set taps {}
    foreach span [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}] {
        lassign $span x0 x1
        if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
            lappend taps [expr {($x0 + $x1) / 2}]
        }
    }

    # Jump over covered stretches and drop a tap at each uncovered one
    set position [$box xMin]
    while {1} {
        set moved 1
        while {$moved} {
            set moved 0
            foreach tap $taps {
                if {$tap - $reach <= $position && $position <= $tap + $reach} {
                    set position [expr {$tap + $reach + 1}]
                    set moved 1
                }
            }
        }
        if {$position >= [$box xMax]} break
        set x [expr {min($position + $reach - $tap_width, [$box xMax] - $tap_width)}]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_step) * $site_step}]
        set name [format "TAP_CHANNEL_%d" $added]
        set inst [odb::dbInst_create $block $tap_master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taps [expr {$x + $tap_width / 2}]
        incr added
    }
}
puts "channel_taps: $added taps added"
