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
# Sinks taken off the tree
# ----------------------------------------------------------------------------
# The RAMs' clock pins would get a macro tree of their own, clocked well
# ahead of their registers, so they join a register leaf after the tree.
# The gate enable registers join the clock net of their gate, so that they
# launch with the gate's early clock.
set ram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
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
    -max_sink_slew $::env(CTS_MAX_SINK_SLEW) -max_skew $::env(CTS_MAX_SKEW)

# ----------------------------------------------------------------------------
# RAM clocks
# ----------------------------------------------------------------------------
# A RAM gets a leaf buffer of its own, a copy of the driver of the nearest
# register leaf of its old clock and fed from the same net, so that it is
# clocked with the registers. Leaves are found from the old
# net through the tree's buffers and inverters, never through a clock gate.
proc tree_leaves {net} {
    set leaves {}
    set registers 0
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend leaves {*}[tree_leaves [$output getNet]]
            }
        } elseif {[string match ICG* [$master getName]]} {
            set gated 1
        } elseif {[$master isSequential] && ![$master isBlock]} {
            incr registers
        }
    }
    if {$registers > 0 && !$gated} {
        lappend leaves $net
    }
    return $leaves
}

set ram_index 0
foreach item $ram_pins {
    lassign $item pin old_name
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set near 1e30
    foreach leaf [tree_leaves [$block findNet $old_name]] {
        set driver [[$leaf getFirstOutput] getInst]
        set at [$driver getBBox]
        set distance [expr {abs([$at xCenter] - $pin_x) + abs([$at yCenter] - $pin_y)}]
        if {$distance < $near} {
            set near $distance
            set best $driver
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf of $old_name for [[$pin getInst] getName]"
    }

    # The net takes another name than its buffer, because a netlist reader
    # refuses a cell and a wire of one name
    set name "clkbuf_ram_$ram_index"
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block "clk_ram_$ram_index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # Halfway, so that neither the leaf's input net nor the buffer's output
    # carries the whole way
    set at [$best getBBox]
    $buffer setLocation [expr {([$at xCenter] + $pin_x) / 2}] \
        [expr {min(([$at yCenter] + $pin_y) / 2, [[$block getCoreArea] yMax] - [um 2])}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s, a copy of %s %.1f um away" [[$pin getInst] getName] $name \
        [$best getName] [dbu $near]]
    incr ram_index
}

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
# Timing repair
# ----------------------------------------------------------------------------
# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
