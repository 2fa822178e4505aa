# ============================================================================
# cts.tcl  Clock trees, timing repair at both corners
# ============================================================================

set stage_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/3_1_clone.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc find_register {name} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string match "$name\$*" $plain] || $plain eq $name} {
            return $inst
        }
    }
    error "cts: no register $name"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The RTL instantiates the smallest gate cell. Root gates drive whole
# branches and RAM gates the macro pins, so both start from a strong SLVT
# cell, which the tree builder and the repairs then size by load.
foreach gate_name $::env(CLOCK_GATES) {
    [$block findInst $gate_name] swapMaster [$db findMaster $::env(ROOT_GATE_CELL)]
}

# Each RAM gate stands beside its RAM's clock pin and is taken off the
# register tree. The nine gates get a branch of their own after, which clocks
# the RAMs ahead of the registers (section Clock tree of the specification).
set ram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    $gate swapMaster [$db findMaster $::env(RAM_GATE_CELL)]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set ram_box [$inst getBBox]
    set halo [um $::env(MACRO_ROWS_HALO_X)]
    if {$pin_x < [$ram_box xCenter]} {
        set x [expr {[$ram_box xMin] - $halo - [[$gate getMaster] getWidth]}]
    } else {
        set x [expr {[$ram_box xMax] + $halo}]
    }
    $gate setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - [um 2])}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
    lappend ram_gates [list $inst $gate]
}

set enable_registers {}
foreach gate_name $::env(CLOCK_GATES) enable_name $::env(GATE_ENABLES) {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "cts: no clock gate $gate_name"
    }
    set register [find_register $enable_name]
    [$register findITerm CLK] disconnect
    lappend enable_registers [list $gate $register]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_sink_slew $::env(CTS_MAX_SINK_SLEW) -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)

# ----------------------------------------------------------------------------
# Gate enables
# ----------------------------------------------------------------------------
# Each enable register is clocked from the net that clocks its gate, through
# one buffer, and stands beside the gate with the inverter that drives the
# gate's enable. The writer's enable register samples vec_tvalid, and without
# the buffer it would be clocked 45 ps ahead of the registers' mean, beyond
# the 5% that port registers may stray from it.
proc move_beside {inst anchor} {
    set box [$anchor getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
}

set enable_buffer [$db findMaster [lindex $::env(CTS_BUFFERS) 0]]
foreach pair $enable_registers {
    lassign $pair gate register
    set clock_net [[$gate findITerm CLK] getNet]
    set name "clkbuf_[string map {. _} [lindex [split [string map {\\ {}} [$register getName]] $] 0]]"
    set buffer [odb::dbInst_create $block $enable_buffer $name]
    [$buffer findITerm A] connect $clock_net
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$register findITerm CLK] connect $net
    move_beside $buffer $gate
    move_beside $register $buffer
    set enable_driver [[[$gate findITerm ENA] getNet] getFirstOutput]
    if {$enable_driver ne "NULL" && [$enable_driver getInst] ne $register} {
        move_beside [$enable_driver getInst] $register
    }
    puts "cts: [$register getName] clocked by [$clock_net getName] beside [$gate getName]"
}

detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# RAM clocks
# ----------------------------------------------------------------------------
# The RAM gates' branch starts at the clock port, beside the root buffer of
# the register tree, and gets a tree of its own. Its natural arrival is the
# earliest that its length from the south edge allows. Delay cells at its start
# would bring the RAMs back to RAM_CLOCK_LEAD ahead of the registers where it
# comes earlier than that.
proc arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

proc ram_mean {} {
    global ram_gates
    set sum 0
    foreach item $ram_gates {
        set sum [expr {$sum + [arrival "[[lindex $item 0] getName]/clk"]}]
    }
    expr {$sum / [llength $ram_gates]}
}

set root_buffer ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set root_buffer [$iterm getInst]
    }
}
if {$root_buffer eq ""} {
    error "cts: no root buffer on clk_core"
}
set branch [odb::dbInst_create $block [$db findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_ram_root]
[$branch findITerm A] connect [[$root_buffer findITerm A] getNet]
set branch_net [odb::dbNet_create $block clk_ram_root]
$branch_net setSigType CLOCK
[$branch findITerm Y] connect $branch_net
foreach item $ram_gates {
    [[lindex $item 1] findITerm CLK] connect $branch_net
}
set root_box [$root_buffer getBBox]
$branch setLocation [$root_box xMax] [$root_box yMin]
$branch setPlacementStatus PLACED

set register_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]]
clock_tree_synthesis -clk_nets clk_ram_root -root_buf [lindex $::env(RAM_BRANCH_BUFFERS) end] \
    -buf_list $::env(RAM_BRANCH_BUFFERS) -sink_clustering_size [llength $ram_gates] \
    -distance_between_buffers $::env(RAM_BRANCH_DISTANCE) -max_sink_slew $::env(CTS_MAX_SINK_SLEW)
set all_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]]
puts "cts: clock buffers $register_buffers before the RAM branch, $all_buffers after"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_mean [mean_clock_arrival clk_core slow]
set ram_target [expr {$register_mean - $::env(RAM_CLOCK_LEAD)}]
set delay_index 0
while {1} {
    set gap [expr {$ram_target - [ram_mean]}]
    puts [format "cts: registers at %.1f ps, RAMs at %.1f ps, %.1f ps to the plan" $register_mean [ram_mean] $gap]
    if {$gap < $::env(RAM_CLOCK_TOLERANCE) || $delay_index >= 12} {
        break
    }
    insert_buffer -net clk_ram_root -buffer_cell $::env(BALANCE_BUFFER) \
        -buffer_name "clk_ram_delay_$delay_index" -net_name "clk_ram_delay_$delay_index" \
        -location [list [dbu [$root_box xMax]] [expr {[dbu [$root_box yMax]] + 0.27 * $delay_index}]]
    estimate_parasitics -placement
    set register_mean [mean_clock_arrival clk_core slow]
    set ram_target [expr {$register_mean - $::env(RAM_CLOCK_LEAD)}]
    incr delay_index
}
foreach item $ram_gates {
    set ram [lindex $item 0]
    puts [format "cts: %s clocked at %.1f ps" [$ram getName] [arrival "[$ram getName]/clk"]]
}

# ----------------------------------------------------------------------------
# Leaves of the RAMs' launching registers
# ----------------------------------------------------------------------------
# A register that drives a RAM pin through no more than an inverter reaches
# it about 55 ps after its clock at FF, against the RAM's 50 ps hold time and
# 8 ps of uncertainty, so the RAM branch's lead alone may not cover it. The
# leaves of such registers get a buffer above them, a level at a time, until
# every RAM pin meets RAM_LAUNCH_HOLD at the fast corner. Each level delays
# those leaves, and every register on them, by one more buffer, which the
# tree builder, balancing every leaf, would not plan. Hold repair pads what
# the levels leave, at the RAM pins and at the delayed registers' inputs.
proc short_ram_pins {target} {
    set pins {}
    foreach ram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
        foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "clk"} continue
            if {[get_property $pin slack_min] < $target} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# A port register must stay within 5% of the period of the registers' mean,
# so it is never delayed.
proc port_register {inst} {
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D || lib_pin_name == SI"] {
        foreach start [get_fanin -to $pin -startpoints_only] {
            if {[$start is_top_level_port]} { return 1 }
        }
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        foreach end [get_fanout -from $pin -endpoints_only] {
            if {[$end is_top_level_port]} { return 1 }
        }
    }
    return 0
}

# The clock pins to delay, by the net that feeds them. A leaf that clocks
# launching registers alone is delayed whole, at its buffer's input. On a
# leaf shared with other registers only the launching registers' own clock
# pins move, so that the others keep their hold.
proc launch_loads {pins} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach register [get_fanin -to $pins -startpoints_only -only_cells] {
        set inst [$block findInst [get_full_name $register]]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
        if {[port_register $inst]} {
            puts "cts: [$inst getName] is a port register and keeps its level"
            continue
        }
        dict set leaves [[[$inst findITerm CLK] getNet] getName] [$inst getName] $inst
    }
    set loads [dict create]
    dict for {leaf members} $leaves {
        set net [$block findNet $leaf]
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [$iterm isClocked]} {
                if {![dict exists $members [[$iterm getInst] getName]]} { incr others }
            }
        }
        set driver [[$net getFirstOutput] getInst]
        if {$others == 0 && [string match BUF* [[$driver getMaster] getName]]} {
            set load [$driver findITerm A]
            dict set loads [[$load getNet] getName] [$driver getName] $load
        } else {
            dict for {name inst} $members {
                dict set loads $leaf $name [$inst findITerm CLK]
            }
        }
    }
    return $loads
}

set launch_levels 0
while {1} {
    set pins [short_ram_pins $::env(RAM_LAUNCH_HOLD)]
    puts "cts: [llength $pins] RAM pins under $::env(RAM_LAUNCH_HOLD) ps of hold at the fast corner, $launch_levels levels added"
    if {![llength $pins]} break
    if {$launch_levels >= $::env(RAM_LAUNCH_LEVELS)} {
        puts "cts: warning, [llength $pins] RAM pins still short after $launch_levels levels, left to hold repair"
        break
    }
    set groups [launch_loads $pins]
    if {![dict size $groups]} {
        puts "cts: warning, no leaf of the short RAM pins' registers may move, left to hold repair"
        break
    }
    dict for {parent group} $groups {
        set sum_x 0
        set sum_y 0
        set loads {}
        dict for {key load} $group {
            lassign [[$load getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            lappend loads [get_pins "[get_full_name [get_cells [[$load getInst] getName]]]/[[$load getMTerm] getName]"]
        }
        set count [llength $loads]
        set buffer [insert_buffer -buffer_cell $::env(RAM_LAUNCH_BUFFER) -load_pins $loads \
            -buffer_name clkbuf_launch_$launch_levels -net_name clknet_launch_$launch_levels \
            -location [list [dbu [expr {$sum_x / $count}]] [dbu [expr {$sum_y / $count}]]]]
        set inst [$block findInst [get_full_name $buffer]]
        [[$inst findITerm Y] getNet] setSigType CLOCK
        puts "cts: [$inst getName] above $count clock pins of $parent"
    }
    estimate_parasitics -placement
    incr launch_levels
}
foreach item $ram_gates {
    set ram [lindex $item 0]
    set worst [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_cells [$ram getName]] \
        -filter "direction == input"] {get_property $pin slack_min}]]
    puts [format "cts: %s clocked at %.1f ps, worst input hold %.1f ps" [$ram getName] \
              [arrival "[$ram getName]/clk"] $worst]
}

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------
# Each chain keeps its flops and ports, and its flops are put in order of
# their leaf clock nets, so that a shift path leaves its leaf only where one
# leaf's flops end. Leaves follow the chain's placed order.
proc read_chains {path} {
    set chains {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
            lappend chains [list $index $clock {}]
        } elseif {[regexp {^  (\S+)$} $line -> flop]} {
            set last [lindex $chains end]
            lset chains end 2 [concat [lindex $last 2] [list $flop]]
        }
    }
    close $file
    return $chains
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ {}} [$inst getName]]_scan_out"]
        $pin connect $net
    }
    return $net
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains of douz_gme, generated by flow/cts.tcl"
puts $chain_file "# chain INDEX CLOCK LENGTH, then the flops from scan_in to scan_out"
set leaf_changes 0
set removed_buffers 0
foreach chain [read_chains $::env(RESULTS_DIR)/scan_chains_placed.txt] {
    lassign $chain index clock flops
    set leaves [dict create]
    set position 0
    foreach name $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "cts: no scan flop $name"
        }
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
        incr position
    }
    set keyed {}
    dict for {leaf members} $leaves {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
        lappend order {*}[lindex $group 1]
    }
    incr leaf_changes [expr {[llength $keyed] - 1}]

    # The chain keeps its head net and the scan_out port's buffer
    set previous [[[$block findInst [lindex $flops 0]] findITerm SI] getNet]
    set scan_out [$block findBTerm scan_out\[$index\]]
    set tail $scan_out
    set tail_driver [[$scan_out getNet] getFirstOutput]
    if {$tail_driver ne "NULL" && [string match BUF* [[[$tail_driver getInst] getMaster] getName]]} {
        set tail [[$tail_driver getInst] findITerm A]
    }
    set old_nets {}
    foreach inst $order {
        set pin [$inst findITerm SI]
        lappend old_nets [[$pin getNet] getName]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $inst]
    }
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous

    # Buffers that fed an old shift path and now drive nothing go
    foreach name $old_nets {
        set net [$block findNet $name]
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [[$net getFirstOutput] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} break
            set next [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed_buffers
            set net $next
        }
    }

    puts $chain_file "chain $index $clock [llength $order]"
    foreach inst $order {
        puts $chain_file "  [string map {\\ {}} [$inst getName]]"
    }
}
close $chain_file
puts "cts: scan chains in leaf order, $leaf_changes changes of leaf, $removed_buffers buffers of old shift paths removed"


# ----------------------------------------------------------------------------
# Balance of the two clocks
# ----------------------------------------------------------------------------
# clk_cfg has the smaller tree, and paths between the clocks are synchronous,
# so buffers after its port delay it to clk_core's mean arrival.
proc mean_latency {clock} {
    mean_clock_arrival $clock slow
}

set port [$block findBTerm $::env(BALANCE_CLOCK)]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [dbu [$port_box xCenter]]
set port_y [dbu [$port_box yMax]]
set delay_index 0
while {1} {
    set gap [expr {[mean_latency $::env(BALANCE_REFERENCE)] - [mean_latency $::env(BALANCE_CLOCK)]}]
    puts [format "cts: %s arrives %.1f ps before %s" $::env(BALANCE_CLOCK) $gap $::env(BALANCE_REFERENCE)]
    if {$gap < $::env(BALANCE_TOLERANCE) || $delay_index >= 24} {
        break
    }
    insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(BALANCE_BUFFER) \
        -buffer_name "$::env(BALANCE_CLOCK)_delay_$delay_index" \
        -net_name "$::env(BALANCE_CLOCK)_delay_$delay_index" \
        -location [list $port_x [expr {$port_y + 2.0 + 0.27 * $delay_index}]]
    estimate_parasitics -placement
    incr delay_index
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
hold_tree_and_spares
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
puts "cts: hold endpoints under $::env(HOLD_MARGIN) ps by class: [hold_classes $::env(HOLD_MARGIN)]"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_wns
report_tns
report_wns -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 3_2_cts
