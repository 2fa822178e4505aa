# ============================================================================
# spare_cells.tcl  Spare cell clusters for metal-only changes
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/2_2_stitch.odb

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set pitch $::env(SPARE_PITCH)

# ----------------------------------------------------------------------------
# Standard-cell region
# ----------------------------------------------------------------------------
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

# Nearest point of the rows to (x, y), and its Manhattan distance
proc nearest_row_point {x y} {
    global rows
    set best {}
    set best_distance 1e9
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return [list {*}$best $best_distance]
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------
# The centres form a checkerboard lattice of SPARE_PITCH: every point of the
# plane then lies within SPARE_PITCH (Manhattan) of one. A centre that falls
# on a macro moves to the nearest row, and one that lands within half a pitch
# of another is dropped.
set core [$block getCoreArea]
set x_min [dbu [$core xMin]]
set y_min [dbu [$core yMin]]
set x_max [dbu [$core xMax]]
set y_max [dbu [$core yMax]]
set columns [expr {int(ceil(($x_max - $x_min) / $pitch))}]
set lines [expr {int(ceil(($y_max - $y_min) / $pitch))}]

set centres {}
for {set j 0} {$j <= $lines} {incr j} {
    for {set i 0} {$i <= $columns} {incr i} {
        if {($i + $j) % 2} continue
        set x [expr {$x_min + $pitch / 2.0 + ($i - 0.5) * $pitch}]
        set y [expr {$y_min + $pitch / 2.0 + ($j - 0.5) * $pitch}]
        lassign [nearest_row_point $x $y] x y moved
        set taken 0
        foreach centre $centres {
            lassign $centre cx cy
            if {abs($cx - $x) + abs($cy - $y) < $pitch / 2.0} {
                set taken 1
                break
            }
        }
        if {!$taken} {
            lappend centres [list $x $y]
        }
    }
}
set lattice_count [llength $centres]

# Sample points along every fourth row that lie beyond SPARE_PITCH of every
# centre get a cluster of their own, the farthest first
proc uncovered {} {
    global rows centres pitch
    set worst_distance 0
    set worst {}
    foreach row [lmap {row skip1 skip2 skip3} $rows {set row}] {
        lassign $row x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2.0}]
        for {set x $x0} {$x <= $x1} {set x [expr {$x + 1.0}]} {
            set distance 1e9
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {min($distance, abs($cx - $x) + abs($cy - $y))}]
            }
            if {$distance > $worst_distance} {
                set worst_distance $distance
                set worst [list $x $y]
            }
        }
    }
    return [list $worst_distance {*}$worst]
}

while {1} {
    lassign [uncovered] distance x y
    if {$distance <= $pitch} break
    lappend centres [list $x $y]
}
puts "spare_cells: [llength $centres] clusters, $lattice_count on the lattice, reach $distance um"

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Cells stand in three rows around the centre, the flops in the middle one.
# Every input, a flop's clock too, is tied low through a TIELO of the
# cluster, one for each SPARE_TIE_PINS inputs, outputs stay open, and the
# TIEHI is a reserve for the change itself. A change moves a flop's clock pin
# to the nearest leaf net of its clock, which the inventory gives. Clocked
# here, the spare flops drew the tree out to every cluster and added about
# 0.5 mW of clock network power (run r34). Every spare is held from repair.
set row_height [dbu [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [dbu [[[lindex [$block getRows] 0] getSite] getWidth]]
set flavour "_ASAP7_75t_$::env(SPARE_VT)"
set spare_count 0
set spare_area 0.0
set cluster_index 0
foreach centre $centres {
    lassign $centre cx cy
    set cluster [format "%sc%02d" $prefix $cluster_index]

    set placed [list [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE_HIGH)$flavour] ${cluster}_tiehi]]
    set tie_pins $::env(SPARE_TIE_PINS)
    set tie_index -1
    set tie_nets {}
    foreach entry $::env(SPARE_CELLS) {
        lassign [split $entry :] cell count
        set master [$db findMaster $cell$flavour]
        if {$master eq "NULL"} {
            error "spare_cells: no cell $cell$flavour"
        }
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $cluster [string tolower $cell] $n]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
                if {$tie_pins == $::env(SPARE_TIE_PINS)} {
                    incr tie_index
                    set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE_LOW)$flavour] \
                        ${cluster}_tielo_$tie_index]
                    set tie_net [odb::dbNet_create $block ${cluster}_tie0_$tie_index]
                    [$tie findITerm L] connect $tie_net
                    lappend tie_nets $tie_net
                    lappend placed $tie
                    set tie_pins 0
                }
                $iterm connect $tie_net
                incr tie_pins
            }
            lappend placed $inst
        }
    }

    # Flops first into the middle row, the rest alternately above and below
    set width 0.0
    foreach inst $placed {
        set width [expr {$width + [dbu [[$inst getMaster] getWidth]]}]
    }
    set row_width [expr {$width / 3.0 + 1.0}]
    set fill {0.0 0.0 0.0}
    set order [lsort -command {apply {{a b} {
        set fa [string match SDF* [[$a getMaster] getName]]
        set fb [string match SDF* [[$b getMaster] getName]]
        expr {$fb - $fa}
    }}} $placed]
    foreach inst $order {
        set w [dbu [[$inst getMaster] getWidth]]
        set row [expr {[string match SDF* [[$inst getMaster] getName]] ? 1 : \
                       ([lindex $fill 0] <= [lindex $fill 2] ? 0 : 2)}]
        if {[lindex $fill $row] + $w > $row_width && $row == 1} {
            set row [expr {[lindex $fill 0] <= [lindex $fill 2] ? 0 : 2}]
        }
        set x [expr {round(($cx - $row_width / 2.0 + [lindex $fill $row]) / $site_width) * $site_width}]
        set y [expr {min(max($cy + ($row - 1) * $row_height, $y_min), $y_max - $row_height)}]
        $inst setLocation [um $x] [um [expr {round(($y - $y_min) / $row_height) * $row_height + $y_min}]]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lset fill $row [expr {[lindex $fill $row] + $w}]
        incr spare_count
        set spare_area [expr {$spare_area + $w * $row_height}]
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    incr cluster_index
}
global_connect
puts [format "spare_cells: %d cells in %d clusters, %.1f um2" $spare_count $cluster_index $spare_area]

save_stage 2_3_spares
