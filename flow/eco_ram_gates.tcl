# ============================================================================
# eco_ram_gates.tcl  RAM clock gates on the routed release 1.0 layout
# ============================================================================

set stage_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(ECO_START)
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)

# Names in the database escape the brackets of generate blocks
proc plain {name} {
    string map {\\ {}} $name
}

set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [plain [$inst getName]] $inst
}

proc find_cell {name} {
    if {![dict exists $::by_name $name]} {
        error "eco_ram_gates: no cell $name in $::env(ECO_START)"
    }
    dict get $::by_name $name
}

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco_ram_gates: release 1.0 layout"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns
report_tns -min

# Worst setup and hold slack at a RAM's pins, into its inputs and out of its
# read data
proc ram_slack {ram} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins "$ram/*"] {
        if {[string match */clk [get_full_name $pin]]} continue
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {$max ne "INF" && $max ne ""} { set setup [expr {min($setup, $max)}] }
        if {$min ne "INF" && $min ne ""} { set hold [expr {min($hold, $min)}] }
    }
    list $setup $hold
}

set arrival_before {}
set slack_before {}
foreach gate $ram_gates {
    set ram [lindex $gate 0]
    dict set arrival_before $ram [get_property [get_pins "$ram/clk"] arrival_max_rise]
    dict set slack_before $ram [ram_slack $ram]
}

# ----------------------------------------------------------------------------
# Gates in place of the RAM leaf buffers
# ----------------------------------------------------------------------------
# Fill comes out so that the gates find room, and goes back in once they are
# legal. Each gate stands where its RAM's leaf buffer stood and is fed from
# the buffer's input net, so the RAM clock keeps its path through the tree.
# The enable is the RAM's chip enable net and the test enable that of the
# root gates, as the patched netlist connects them.
set fill {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        lappend fill $inst
    }
}
foreach inst $fill {
    odb::dbInst_destroy $inst
}
puts "eco_ram_gates: [llength $fill] fill cells removed"

global_route -start_incremental

set test_net [[[find_cell [lindex $ram_gate_test_source 0]] findITerm [lindex $ram_gate_test_source 1]] getNet]
set gate_master [$db findMaster $::env(ECO_RAM_GATE_CELL)]
if {$gate_master eq "NULL"} {
    error "eco_ram_gates: no cell $::env(ECO_RAM_GATE_CELL)"
}

set touched [list $test_net]
set new_cells {}
foreach gate $ram_gates {
    lassign $gate ram_name gate_name
    set ram [find_cell $ram_name]
    set clock_pin [$ram findITerm clk]
    set clock_net [$clock_pin getNet]
    set driver [[$clock_net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [llength [$clock_net getITerms]] != 2} {
        error "eco_ram_gates: $ram_name is not clocked by a leaf buffer of its own"
    }
    set feed [[$driver findITerm A] getNet]
    set enable [[$ram findITerm ce_in] getNet]
    lassign [$driver getLocation] x y
    set orient [$driver getOrient]
    set driver_name [$driver getName]
    odb::dbInst_destroy $driver

    set name [regsub {u_ram$} [$ram getName] {u_ram_gate.u_icg}]
    if {[plain $name] ne $gate_name} {
        error "eco_ram_gates: gate $gate_name does not sit beside $ram_name"
    }
    set cell [odb::dbInst_create $block $gate_master $name]
    [$cell findITerm CLK] connect $feed
    [$cell findITerm GCLK] connect $clock_net
    [$cell findITerm ENA] connect $enable
    [$cell findITerm SE] connect $test_net
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
    lappend touched $feed $clock_net $enable
    puts [format "eco_ram_gates: %s (%s) in place of %s at (%.3f, %.3f)" $gate_name \
        $::env(ECO_RAM_GATE_CELL) $driver_name [dbu $x] [dbu $y]]
}

# ----------------------------------------------------------------------------
# Legalization of the new cells alone
# ----------------------------------------------------------------------------
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach cell $new_cells {
    lassign [$cell getLocation] x y
    puts [format "eco_ram_gates: %s legal at (%.3f, %.3f)" [plain [$cell getName]] [dbu $x] [dbu $y]]
}

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_ram_gates: [llength $touched] nets to route again"
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -output_drc $::env(RESULTS_DIR)/reports/7_ram_gates_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# As in the flow's routed repair stage, with its margins. Only new and resized
# cells may move in legalization, and only their nets are routed again.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco_ram_gates: gated layout before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set masters {}
set nets_before {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}
set fill {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        lappend fill $inst
    }
}
foreach inst $fill {
    odb::dbInst_destroy $inst
}

# Hold is repaired only where the gated layout misses the margin: the
# router's hold repair also pads every endpoint that meets hold narrowly, which
# put 220 buffers on scan inputs that the gates had not touched (run r15).
global_route -start_incremental
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
if {[sta::worst_slack_cmd min] < [sta::time_ui_sta $::env(ECO_HOLD_MARGIN)]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
} else {
    puts "eco_ram_gates: hold meets the $::env(ECO_HOLD_MARGIN) ps margin, no hold repair"
}

set held {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    } elseif {![string match FILLER_* $name]} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend rerouted $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
        lappend rerouted $net
    }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_ram_gates: repair changed [llength $changed] cells, [llength $rerouted] nets to route again"
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {[llength $rerouted] > 0} {
    detailed_route -output_drc $::env(RESULTS_DIR)/reports/7_ram_gates_repair_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
}
drt::check_drc -output_file $::env(RESULTS_DIR)/reports/7_ram_gates_check_drc.rpt
check_antennas

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco_ram_gates: gated layout"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns
report_tns -min
foreach gate $ram_gates {
    lassign $gate ram gate_name
    set after [get_property [get_pins "$ram/clk"] arrival_max_rise]
    set enable [get_property [get_pins "$gate_name/ENA"] slack_max]
    set enable_hold [get_property [get_pins "$gate_name/ENA"] slack_min]
    lassign [ram_slack $ram] setup hold
    lassign [dict get $slack_before $ram] setup_before hold_before
    puts [format "eco_ram_gates: %-36s clock %.1f ps (was %.1f), pins %.1f / %.1f ps (were %.1f / %.1f), enable %.1f / %.1f ps" \
        $ram $after [dict get $arrival_before $ram] $setup $hold $setup_before $hold_before $enable $enable_hold]
}

save_stage 7_ram_gates
