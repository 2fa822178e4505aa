# ============================================================================
# clone_registers.tcl  Copies of high-fanout pipeline registers
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/2_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set inserted [dict create]
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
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
        if {[regexp {^(BUF|HB|INV)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"
            && ![dict exists $::inserted [$inst getName]]} {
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

proc ps {slack} {
    expr {$slack >= 1e8 ? "-" : [format %.1f $slack]}
}

proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [$box xCenter] [$box yCenter]
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# The named broadcast registers are always tried. Any other register is tried
# where its fanout is high and placed timing through it is short, unless the
# path into it is short too, since copies load its D net.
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
puts "clone_registers: [llength $candidates] registers to try"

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
# Slack through a register
# ----------------------------------------------------------------------------
# The D side is the worst path into D of the register or any copy, together
# with the worst paths through the drivers of D and of the scan input, which
# the copies load. The QN side is the worst path out of the register or any
# copy.
proc pin_slack {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 1e9
    }
    set slack [get_property $pin slack_max]
    expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}
}

proc side_slacks {names drivers} {
    set data 1e9
    set output 1e9
    foreach name $names {
        set data [expr {min($data, [pin_slack $name/D])}]
        set output [expr {min($output, [pin_slack $name/QN])}]
    }
    foreach driver $drivers {
        set data [expr {min($data, [pin_slack $driver])}]
    }
    list $data $output
}

# The drivers of D and of the scan input, whose functional paths the copies load
proc driver_pin {inst} {
    set pins {}
    foreach pin {D SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
        lappend pins "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"
    }
    return $pins
}

# The QN side must gain. The D side may lose only slack above CLONE_SLACK,
# which no placed path needs.
proc gains {before after {least 0}} {
    lassign $before data output
    lassign $after new_data new_output
    expr {$new_output > $output + $least && $new_data >= min($data, $::env(CLONE_SLACK))}
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# Each copy takes the register's D, CLK, SI and SE nets, so that it holds the
# register's value in every mode and the scan chains stay as stitched. The
# next SI of the chain and the register's own hold feedback stay on the
# register itself. A copy stands between its loads' centre and the D driver,
# CLONE_PULL of the way to the driver.
#
# A register is copied only where its copies gain slack on the QN side and
# leave the worst of both sides no lower. Until the end of the stage, the old
# fanout tree stays in place, cut off, so that a copy that loses can be undone.
set inverter [$db findMaster $::env(CLONE_INVERTER)]
set results {}
set accepted {}
set undo {}

proc clone_register {inst loads cells copies {stronger 0}} {
    global block db inverter
    set edits [dict create loads {} tree {} added {} nets {} master [[$inst getMaster] getName] \
        location [$inst getLocation] orient [$inst getOrient]]

    set data_net [[$inst findITerm D] getNet]
    set driver [$data_net getFirstOutput]

    # On a second try the D driver takes the next drive strength of its kind
    if {$stronger && $driver ne "NULL"} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(.*x)(\d+)(_ASAP7_75t_\w+)$} $master -> head drive tail]} {
            for {set size [expr {$drive + 1}]} {$size <= $drive + 4} {incr size} {
                set bigger [$db findMaster $head$size$tail]
                set barred [lmap pattern $::env(DONT_USE_CELLS) { string match $pattern $head$size$tail }]
                if {$bigger ne "NULL" && 1 ni $barred} {
                    dict set edits driver [list $cell $master $head$size$tail]
                    $cell swapMaster $bigger
                    break
                }
            }
        }
    }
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

    # The old tree is cut off from the register and its loads
    foreach load $loads {
        set iterm [lindex $load 0]
        dict lappend edits loads [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
    foreach cell $cells {
        set input [$cell findITerm A]
        dict lappend edits tree [list $input [$input getNet]]
        $input disconnect
    }

    # The copies' scan inputs hang on one buffer beside the register, so that
    # the previous register of the chain carries no more load in functional
    # mode. Where the path into D has room, the copies' D inputs hang on a
    # buffer at the driver too, which spares the driver's other paths.
    set isolated [dict create]
    set copy_count [expr {[llength $seeds] - 1}]
    set buffer_master [$db findMaster $::env(CLONE_BUFFER)]
    foreach {pin at} [list SI [list [$box xCenter] [$box yCenter]] D $driver_at] {
        set source [$inst findITerm $pin]
        if {$copy_count < 1 || $source eq "NULL" || [$source getNet] eq "NULL"} continue
        if {$pin eq "D" && [pin_slack "[plain_name $inst]/D"] < $::env(CLONE_D_BUFFER_SLACK)} continue
        set cell [odb::dbInst_create $block $buffer_master "[$inst getName]_clone_[string tolower $pin]"]
        dict set ::inserted [$cell getName] 1
        dict lappend edits added $cell
        [$cell findITerm A] connect [$source getNet]
        set net [odb::dbNet_create $block "[$inst getName]_clone_[string tolower $pin]_y"]
        dict lappend edits nets $net
        [$cell findITerm Y] connect $net
        $cell setLocation [expr {int([lindex $at 0])}] [expr {int([lindex $at 1])}]
        $cell setPlacementStatus PLACED
        dict set isolated $pin $net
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
            dict lappend edits added $register
            foreach pin {D CLK SI SE} {
                set source [$inst findITerm $pin]
                if {$source ne "NULL" && [$source getNet] ne "NULL"} {
                    [$register findITerm $pin] connect [$source getNet]
                }
            }
            foreach pin {D SI} {
                if {[dict exists $isolated $pin]} {
                    [$register findITerm $pin] connect [dict get $isolated $pin]
                }
            }
            set net [odb::dbNet_create $block "${copy_name}_q"]
            dict lappend edits nets $net
            [$register findITerm QN] connect $net
            lappend register_names $copy_name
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
                dict set ::inserted [$cell getName] 1
                dict lappend edits added $cell
                [$cell findITerm A] connect $net
                set inverted_net [odb::dbNet_create $block "${cell_name}_y"]
                dict lappend edits nets $inverted_net
                [$cell findITerm Y] connect $inverted_net
                lassign [lindex $seeds $k] x y
                $cell setLocation [expr {int($x)}] [expr {int($y)}]
                $cell setPlacementStatus PLACED
            }
            $iterm connect $inverted_net
        }
    }
    dict set edits names $register_names
    return $edits
}

# Loads and the old tree go back to their nets. Buffers that timing repair
# put on the copies' nets are left without loads and removed with them.
proc undo_copies {inst edits} {
    global db
    # A load that was another register's inserted buffer may be gone already
    foreach entry [dict get $edits loads] {
        lassign $entry iterm net
        if {[catch {$iterm disconnect}]} continue
        $iterm connect $net
    }
    foreach entry [dict get $edits tree] {
        lassign $entry iterm net
        $iterm connect $net
    }
    set nets [lmap net [dict get $edits nets] { $net getName }]
    foreach cell [dict get $edits added] {
        dict unset ::inserted [$cell getName]
        odb::dbInst_destroy $cell
    }
    if {[dict exists $edits driver]} {
        lassign [dict get $edits driver] cell master bigger
        if {[[$cell getMaster] getName] eq $bigger} {
            $cell swapMaster [$db findMaster $master]
        }
    }
    $inst swapMaster [$db findMaster [dict get $edits master]]
    $inst setLocation {*}[dict get $edits location]
    $inst setOrient [dict get $edits orient]
    remove_dangling $nets
}

proc remove_dangling {names} {
    global block
    while {[llength $names]} {
        set next {}
        foreach name [lsort -unique $names] {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} continue
                set output [[$cell findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend next [$output getName]
                }
                odb::dbInst_destroy $cell
            }
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        set names $next
    }
}

set baseline [dict create]
foreach candidate $candidates {
    lassign $candidate stage name inst fanout copies slack
    dict set baseline $name [side_slacks [list $name] [driver_pin $inst]]
}

foreach candidate $candidates {
    lassign $candidate stage name inst fanout copies slack
    set loads [register_loads $inst]
    if {![llength $loads]} {
        lappend results [list $name $fanout 1 [dict get $baseline $name] {} "fanout tree reaches a port or a fixed cell"]
        continue
    }
    set cells $tree_cells
    set driver [driver_pin $inst]
    set before [side_slacks [list $name] $driver]

    set edits [clone_register $inst $loads $cells $copies]
    estimate_parasitics -placement
    set after [side_slacks [dict get $edits names] $driver]

    # Copies that gain on QN but cost the D side more than it can give are
    # tried once more with a stronger D driver
    if {![gains $before $after $::env(CLONE_MIN_GAIN)]
        && [lindex $after 1] > [lindex $before 1] + $::env(CLONE_MIN_GAIN)} {
        undo_copies $inst $edits
        set edits [clone_register $inst $loads $cells $copies 1]
        estimate_parasitics -placement
        set after [side_slacks [dict get $edits names] $driver]
    }
    if {[gains $before $after $::env(CLONE_MIN_GAIN)]} {
        lappend accepted [list $name $inst $fanout $edits $cells]
    } else {
        undo_copies $inst $edits
        estimate_parasitics -placement
        lappend results [list $name $fanout 1 [dict get $baseline $name] $after "copies lose on the placed database"]
    }
}
puts "clone_registers: [llength $accepted] of [llength $candidates] registers copied"

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
# Only new, resized and moved cells move, so that paths away from the copies
# keep their placed wires.
proc legalize {} {
    global block original
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original $name]
            && [dict get $original $name] eq [concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

global_connect
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
legalize

# Copies that lose once legalized and repaired are undone too, until none is
# left
set kept $accepted
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set losers {}
    set winners {}
    foreach entry $kept {
        lassign $entry name inst fanout edits cells
        set after [side_slacks [dict get $edits names] [driver_pin $inst]]
        if {![gains [dict get $baseline $name] $after]} {
            lappend losers [list $entry $after]
        } else {
            lappend winners $entry
        }
    }
    if {![llength $losers]} break
    foreach loser $losers {
        lassign $loser entry after
        lassign $entry name inst fanout edits cells
        undo_copies $inst $edits
        lappend results [list $name $fanout 1 [dict get $baseline $name] $after "copies lose once legalized"]
    }
    set kept $winners
    legalize
}

# The old trees of the kept copies go
set added_registers 0
set removed 0
foreach entry $kept {
    lassign $entry name inst fanout edits cells
    set nets {}
    foreach cell $cells {
        lappend nets [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        incr removed
    }
    foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    incr added_registers [expr {[llength [dict get $edits names]] - 1}]
}
puts "clone_registers: [llength $kept] registers kept with $added_registers copies, $removed buffers and inverters removed"

global_connect
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
legalize
check_placement -verbose

estimate_parasitics -placement
foreach entry $kept {
    lassign $entry name inst fanout edits cells
    lappend results [list $name $fanout [llength [dict get $edits names]] [dict get $baseline $name] \
        [side_slacks [dict get $edits names] [driver_pin $inst]] ""]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set report [open $::env(RESULTS_DIR)/reports/clones.txt w]
puts $report "# Register copies of douz_gme, generated by flow/clone_registers.tcl"
puts $report "# Slack in ps at SS with ideal clocks and placement parasitics, before and after"
puts $report "# the copy stage. D: worst path into D of the register or a copy, or through"
puts $report "# the drivers of D and of the scan input. QN: worst path out of the register"
puts $report "# or a copy. A register with a note was left uncopied: its after columns give"
puts $report "# the slack that its copies reached when tried."
puts $report [format "# wns %.1f -> %.1f ps, tns %.1f -> %.1f ps" \
    [sta::time_sta_ui $wns_before] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui $tns_before] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-44s %6s %6s %8s %8s %8s %8s  %s" register fanout copies D_before QN_before D_after QN_after note]
foreach result [lsort -index 0 $results] {
    lassign $result name fanout count before after note
    lassign $before data output
    if {$after eq ""} {
        set after {1e9 1e9}
    }
    lassign $after new_data new_output
    puts $report [format "%-44s %6d %6d %8s %8s %8s %8s  %s" $name $fanout $count \
        [ps $data] [ps $output] [ps $new_data] [ps $new_output] $note]
}
close $report

report_wns
report_tns
report_design_area

save_stage 3_1_clone
