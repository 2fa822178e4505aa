# ============================================================================
# global_route.tcl  Global routes and timing repair on their wires
# ============================================================================

set stage_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/3_2_cts.odb

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Signals use M2 to M7. M1 carries only the cells' own pins, and M8 and M9
# only the supply mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
# The router's early end can stop with a few tracks over: it runs its
# full count of rounds instead.
global_route -congestion_iterations $::env(ROUTING_ROUNDS) -verbose \
    -congestion_report_file $::env(RESULTS_DIR)/reports/4_1_congestion.rpt

estimate_parasitics -global_routing
puts "global_route: before repair"
report_wns
report_tns
report_wns -min
report_tns -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Slack beyond the setup margin goes back to power: cells on paths with room
# to spare are made smaller or of a slower flavour
repair_timing -recover_power 100 -setup_margin $::env(SETUP_MARGIN)
puts "global_route: hold endpoints under $::env(ROUTE_HOLD_MARGIN) ps by class: [hold_classes $::env(ROUTE_HOLD_MARGIN)]"
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_missed_only

# Setup repair swaps many cells to SLVT, also on paths that end with slack to
# spare. SLVT cells whose every path keeps VT_RECOVER_SLACK (ps) go back to
# their RVT twins, and any that then falls under VT_RECOVER_FLOOR is swapped
# again. Where the share is still over VT_SHARE_TARGET (%), the SLVT cells
# with the most slack, at least VT_LVT_SLACK, go to LVT, which costs a path
# less delay, as many as the target needs, and any that then falls under
# VT_LVT_FLOOR is swapped again. The specification's limit is 32%.
proc worst_cell_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Clock tree cells keep their flavour, since the trees were balanced with it
set ::clock_tree {}
foreach name [clock_tree_cells] {
    dict set ::clock_tree $name 1
}

proc flavour_share {} {
    set slvt 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
        incr total
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    list $slvt $total
}

proc slvt_candidates {flavour slack} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::clock_tree [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_$flavour twin]} continue
        set slower [[ord::get_db] findMaster $twin]
        if {$slower eq "NULL"} continue
        set worst [worst_cell_slack $inst]
        if {$worst >= $slack} {
            lappend candidates [list $inst $master $slower $worst]
        }
    }
    return $candidates
}

proc swap_flavour {flavour swapped floor} {
    foreach entry $swapped {
        [lindex $entry 0] swapMaster [lindex $entry 2]
    }
    estimate_parasitics -global_routing
    set restored 0
    foreach entry $swapped {
        lassign $entry inst master
        if {[worst_cell_slack $inst] < $floor} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr restored
        }
    }
    lassign [flavour_share] slvt total
    puts [format "global_route: %d SLVT cells swapped to %sVT, %d swapped back, SLVT share %.1f%%" \
              [expr {[llength $swapped] - $restored}] $flavour $restored [expr {100.0 * $slvt / $total}]]
}

puts "global_route: [dict size $::clock_tree] clock tree cells kept"
estimate_parasitics -global_routing
swap_flavour R [slvt_candidates R $::env(VT_RECOVER_SLACK)] $::env(VT_RECOVER_FLOOR)

lassign [flavour_share] slvt total
set excess [expr {int(ceil($slvt - $::env(VT_SHARE_TARGET) / 100.0 * $total))}]
if {$excess > 0} {
    set candidates [lsort -real -decreasing -index 3 [slvt_candidates L $::env(VT_LVT_SLACK)]]
    swap_flavour L [lrange $candidates 0 [expr {$excess - 1}]] $::env(VT_LVT_FLOOR)
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/4_1_congestion.rpt

estimate_parasitics -global_routing
puts "global_route: after repair"
report_clock_skew
report_wns
report_tns
report_wns -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 4_1_global_route
