# ============================================================================
# clone_registers.tcl  Copies of high-fanout pipeline registers
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/2_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc qn_slack {inst} {
    set slack [get_property [get_pins "[plain_name $inst]/QN"] slack_max]
    expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}
}

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------
# A register's loads are followed through buffers and inverters, which are
# rebuilt for each copy. A load is {iterm parity}, parity 1 behind an odd
# number of inverters. Trees that reach a port or a fixed cell are left alone.
proc fanout_tree {net parity depth} {
    global tree_cells tree_ok
    set loads {}
    if {[llength [$net getBTerms]] > 0 || $depth > 8} {
        set tree_ok 0
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|HB|INV)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            if {[$inst isDoNotTouch]} {
                set tree_ok 0
            }
            lappend tree_cells $inst
            set next [expr {[string match INV* $master] ? 1 - $parity : $parity}]
            lappend loads {*}[fanout_tree [$output getNet] $next [expr {$depth + 1}]]
        } else {
            lappend loads [list $iterm $parity]
        }
    }
    return $loads
}

proc register_loads {inst} {
    global tree_cells tree_ok
    set tree_cells {}
    set tree_ok 1
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set loads [fanout_tree $net 0 0]
    return [expr {$tree_ok ? $loads : {}}]
}

proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [$box xCenter] [$box yCenter]
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# The named broadcast registers are always copied. Any other register is
# copied where its fanout is high and placed timing through it is short,
# unless the path into it is short too, since copies load its D net.
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm QN] eq "NULL"} continue
    set name [plain_name $inst]
    set named 0
    foreach pattern $::env(CLONE_REGISTERS) {
        if {[string match $pattern $name]} {
            set named 1
        }
    }
    set fanout [llength [register_loads $inst]]
    if {$fanout < 2} continue
    set slack [qn_slack $inst]
    set data_slack [get_property [get_pins "$name/D"] slack_max]
    set data_slack [expr {$data_slack eq "" || $data_slack eq "INF" ? 1e9 : $data_slack}]
    if {$named || ($fanout >= $::env(CLONE_MIN_FANOUT) && $slack < $::env(CLONE_SLACK)
                   && $data_slack > $::env(CLONE_SLACK))} {
        set copies [expr {min($::env(CLONE_MAX_COPIES), max(2, int(ceil($fanout / double($::env(CLONE_FANOUT))))))}]
        # Later pipeline stages first, so that a stage's copies are loads of the stage before
        set stage [expr {[regexp {_p(\d\d)\M} $name -> number] ? [scan $number %d] : -1}]
        lappend candidates [list $stage $name $inst $fanout $copies $slack]
    }
}
set candidates [lsort -integer -decreasing -index 0 $candidates]
puts "clone_registers: [llength $candidates] registers to copy"

set wns_before [sta::worst_slack_cmd max]
set tns_before [sta::total_negative_slack_cmd max]

# ----------------------------------------------------------------------------
# Load groups
# ----------------------------------------------------------------------------
# Loads are split by location with k-means, seeded by the farthest points
# from the register's own place.
proc split_loads {points count origin} {
    set seeds {}
    set reference $origin
    for {set k 0} {$k < $count} {incr k} {
        set best -1
        set far -1.0
        set index 0
        foreach point $points {
            set near 1e30
            foreach seed [concat [list $reference] $seeds] {
                set distance [expr {abs([lindex $point 0] - [lindex $seed 0]) + abs([lindex $point 1] - [lindex $seed 1])}]
                set near [expr {min($near, $distance)}]
            }
            if {$k == 0} {
                set near [expr {-$near}]
            }
            if {$near > $far || $best < 0} {
                set far $near
                set best $index
            }
            incr index
        }
        lappend seeds [lindex $points $best]
    }

    # Each group takes at most a fair share of the loads, nearest pairs first
    set share [expr {int(ceil(1.15 * [llength $points] / $count))}]
    for {set round 0} {$round < 12} {incr round} {
        set pairs {}
        set index 0
        foreach point $points {
            set k 0
            foreach seed $seeds {
                lappend pairs [list [expr {abs([lindex $point 0] - [lindex $seed 0]) + abs([lindex $point 1] - [lindex $seed 1])}] $index $k]
                incr k
            }
            incr index
        }
        set groups [lrepeat [llength $seeds] {}]
        set taken [lrepeat [llength $points] 0]
        foreach pair [lsort -real -index 0 $pairs] {
            lassign $pair distance index k
            if {[lindex $taken $index] || [llength [lindex $groups $k]] >= $share} continue
            lset taken $index 1
            lset groups $k [concat [lindex $groups $k] $index]
        }
        set seeds {}
        set kept {}
        foreach group $groups {
            if {![llength $group]} continue
            set x 0.0
            set y 0.0
            foreach index $group {
                set x [expr {$x + [lindex $points $index 0]}]
                set y [expr {$y + [lindex $points $index 1]}]
            }
            lappend seeds [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
            lappend kept $group
        }
    }
    return [list $seeds $kept]
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# Each copy takes the register's D, CLK, SI and SE nets, so that it holds the
# register's value in every mode and the scan chains stay as stitched. The
# next SI of the chain and the register's own hold feedback stay on the
# register itself. A copy stands between its loads' centre and the D driver,
# CLONE_PULL of the way to the driver.
set inverter [$db findMaster $::env(CLONE_INVERTER)]
set results {}
set added_registers 0
set added_inverters 0
set removed 0
foreach candidate $candidates {
    lassign $candidate stage name inst fanout copies slack
    set loads [register_loads $inst]
    if {![llength $loads]} {
        puts "clone_registers: $name skipped, its fanout tree reaches a port or a fixed cell"
        continue
    }
    set cells $tree_cells

    set data_net [[$inst findITerm D] getNet]
    set driver [$data_net getFirstOutput]
    set box [$inst getBBox]
    set driver_at [list [$box xCenter] [$box yCenter]]
    set driver_inst ""
    if {$driver ne "NULL"} {
        set driver_inst [$driver getInst]
        set driver_at [center $driver]
    }

    set own_loads {}
    set spread_loads {}
    foreach load $loads {
        set iterm [lindex $load 0]
        if {[[$iterm getMTerm] getName] eq "SI" || [$iterm getInst] eq $driver_inst} {
            lappend own_loads $load
        } else {
            lappend spread_loads $load
        }
    }
    set points [lmap load $spread_loads { center [lindex $load 0] }]
    lassign [split_loads $points [expr {min($copies, [llength $points])}] \
        [list [$box xCenter] [$box yCenter]]] seeds groups

    # The group nearest the register keeps it
    set first 0
    set near 1e30
    for {set k 0} {$k < [llength $seeds]} {incr k} {
        lassign [lindex $seeds $k] x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$distance < $near} {
            set near $distance
            set first $k
        }
    }

    # Old buffers and inverters go first
    set tree_nets [lmap cell $cells { [$cell findITerm Y] getNet }]
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach cell $cells {
        odb::dbInst_destroy $cell
        incr removed
    }
    foreach net [lsort -unique $tree_nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }

    set output_net [[$inst findITerm QN] getNet]
    set copy_index 0
    set register_names [list [$inst getName]]
    for {set k 0} {$k < [llength $seeds]} {incr k} {
        set members [lmap index [lindex $groups $k] { lindex $spread_loads $index }]
        if {$k == $first} {
            set register $inst
            set net $output_net
            lappend members {*}$own_loads
        } else {
            incr copy_index
            set copy_name "[$inst getName]_clone$copy_index"
            set register [odb::dbInst_create $block [$inst getMaster] $copy_name]
            foreach pin {D CLK SI SE} {
                set source [$inst findITerm $pin]
                if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                    [$register findITerm $pin] connect [$source getNet]
                }
            }
            set net [odb::dbNet_create $block "${copy_name}_q"]
            [$register findITerm QN] connect $net
            lappend register_names $copy_name
            incr added_registers
        }

        # Drive strength by the group's size
        set direct [llength [lsearch -all -index 1 $members 0]]
        set strength [expr {$direct > 12 ? 4 : $direct > 8 ? 3 : $direct > 4 ? 2 : 1}]
        if {[regexp {^(SDF[HL]x)(\d)(_.*)$} [[$register getMaster] getName] -> head drive tail] && $strength > $drive} {
            $register swapMaster [$db findMaster $head$strength$tail]
        }

        lassign [lindex $seeds $k] x y
        set x [expr {int($x + $::env(CLONE_PULL) * ([lindex $driver_at 0] - $x))}]
        set y [expr {int($y + $::env(CLONE_PULL) * ([lindex $driver_at 1] - $y))}]
        $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
        $register setPlacementStatus PLACED

        # Loads behind an odd number of inverters share one new inverter
        set inverted_net ""
        foreach load $members {
            lassign $load iterm parity
            if {!$parity} {
                $iterm connect $net
                continue
            }
            if {$inverted_net eq ""} {
                set cell_name "[lindex $register_names end]_inv"
                if {$k == $first} {
                    set cell_name "[$inst getName]_inv"
                }
                set cell [odb::dbInst_create $block $inverter $cell_name]
                [$cell findITerm A] connect $net
                set inverted_net [odb::dbNet_create $block "${cell_name}_y"]
                [$cell findITerm Y] connect $inverted_net
                lassign [lindex $seeds $k] x y
                $cell setLocation [expr {int($x)}] [expr {int($y)}]
                $cell setPlacementStatus PLACED
                incr added_inverters
            }
            $iterm connect $inverted_net
        }
    }
    lappend results [list $name $fanout [llength $register_names] $slack $register_names]
}
global_connect
puts "clone_registers: $added_registers copies, $added_inverters inverters, $removed buffers and inverters removed"

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report [open $::env(RESULTS_DIR)/reports/clones.txt w]
puts $report "# Register copies of douz_gme, generated by flow/clone_registers.tcl"
puts $report "# Slack in ps at SS with ideal clocks and placement parasitics, worst"
puts $report "# path through the register (after: through the worst of its copies)."
puts $report [format "# wns %.1f -> %.1f ps, tns %.1f -> %.1f ps" \
    [sta::time_sta_ui $wns_before] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui $tns_before] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-52s %6s %6s %9s %9s" register fanout copies before after]
foreach result $results {
    lassign $result name fanout copies slack names
    set after 1e9
    foreach copy $names {
        set after [expr {min($after, [qn_slack [$block findInst $copy]])}]
    }
    puts $report [format "%-52s %6d %6d %9.1f %9.1f" $name $fanout $copies $slack $after]
}
close $report

report_wns
report_tns
report_design_area

save_stage 3_1_clone
