# ============================================================================
# floorplan.tcl  Outline, macro row, taps and pins
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [dbu [$site getHeight]]
set site_width [dbu [$site getWidth]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline was frozen with the RTL, so the core is given by its site and
# row counts and never follows the netlist. A netlist that needs more than the
# planned starting utilization stops the flow here, since the outline must then
# be derived again (specification, Outline section).
set cell_area 0.0
set macro_area 0.0
set field_rams {}
set weight_rams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    switch [$master getName] {
        fakeram7_2048x39 { lappend field_rams $inst }
        fakeram7_256x256 { lappend weight_rams $inst }
    }
}
if {[llength $field_rams] != 8 || [llength $weight_rams] != 1} {
    error "floorplan: expected 8 field RAMs and 1 weight RAM, found [llength $field_rams] and [llength $weight_rams]"
}

set field_master [[lindex $field_rams 0] getMaster]
set weight_master [[lindex $weight_rams 0] getMaster]
set field_width [dbu [$field_master getWidth]]
set field_height [dbu [$field_master getHeight]]
set weight_width [dbu [$weight_master getWidth]]
set weight_height [dbu [$weight_master getHeight]]
set row_width [expr {4 * (2 * $field_width + $::env(FIELD_CHANNEL)) + 3 * $::env(RAM_PAIR_GAP)}]

set sites $::env(CORE_SITES)
set rows $::env(CORE_ROWS)
set core_area [expr {$sites * $site_width * $rows * $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: cells and macros %.1f um2 in %.1f um2, %.2f%% of the core (planned at most %s%%)" \
    [expr {$cell_area + $macro_area}] $core_area $utilization $::env(CORE_UTILIZATION)]
if {$utilization > $::env(CORE_UTILIZATION)} {
    error [format "floorplan: the netlist needs %.1f um2, %.2f%% of the frozen core, over the planned %s%%; derive the outline again" \
        [expr {$cell_area + $macro_area}] $utilization $::env(CORE_UTILIZATION)]
}

# The field RAMs stand flush with the north core edge, and the row count was
# chosen so that their pins fall on M4 tracks.
set m4_pitch [um 0.048]
set top [um [expr {$::env(CORE_MARGIN) + $rows * $row_height}]]
set gap [expr {($top - [$field_master getHeight]) % $m4_pitch}]
puts [format "floorplan: field RAM tops %.3f um below the core edge, on M4 tracks" [dbu $gap]]

initialize_floorplan -site $::env(PLACE_SITE) -rows $rows -sites $sites \
    -core_space $::env(CORE_MARGIN)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core [$block getCoreArea]
set core_x0 [dbu [$core xMin]]
set core_y0 [dbu [$core yMin]]
set core_x1 [dbu [$core xMax]]
set core_y1 [dbu [$core yMax]]
puts [format "floorplan: core %.3f x %.3f um (%d rows, %d sites)" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $rows $sites]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
proc snap_down {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

proc snap_up {value step origin} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

# Field RAM k (half k / 4, bank k % 4) in name order, by the indices in the name
proc index_key {inst} {
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    join [lmap number $numbers { format %06d $number }] .
}
set field_rams [lsort -command {apply {{a b} {
    string compare [index_key $a] [index_key $b]
}}} $field_rams]

# M4 tracks start at the die's corner
set die_y0 [dbu [[$block getDieArea] yMin]]
set ram_y [snap_down [expr {$core_y1 - $field_height}] 0.048 $die_y0]
set weight_x [snap_down [expr {$core_x1 - $weight_width}] $site_width $core_x0]
set weight_y [snap_down [expr {$core_y1 - $weight_height}] 0.048 $die_y0]
set x [snap_down [expr {$weight_x - $::env(WEIGHT_GAP) - $row_width}] $site_width $core_x0]
if {$x < $core_x0 + $::env(WEIGHT_GAP) - $site_width} {
    error "floorplan: the field RAM row does not fit west of the weight RAM"
}

# Neighbouring pairs keep RAM_PAIR_GAP apart: the RAMs' M4 obstructions reach
# their edges, and abutted they break M4 spacing.
set placed {}
for {set bank 0} {$bank < 4} {incr bank} {
    set near [lindex $field_rams $bank]
    set far [lindex $field_rams [expr {$bank + 4}]]

    # Bank k of half 0 is mirrored so that both pin edges face the channel
    place_macro -macro_name [$near getName] -location [list $x $ram_y] -orientation MY -exact
    set x [snap_up [expr {$x + $field_width + $::env(FIELD_CHANNEL)}] $site_width $core_x0]
    place_macro -macro_name [$far getName] -location [list $x $ram_y] -orientation R0 -exact
    set x [snap_up [expr {$x + $field_width + $::env(RAM_PAIR_GAP)}] $site_width $core_x0]
    lappend placed $near $far
}

set weight_ram [lindex $weight_rams 0]
place_macro -macro_name [$weight_ram getName] -location [list $weight_x $weight_y] -orientation R0 -exact
lappend placed $weight_ram

foreach inst $placed {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-48s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

source $::env(FLOW_DIR)/channel_taps.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The pins are frozen with the outline. The vector stream enters the west
# edge's upper part, nearest the field RAMs, and the register file its lower
# part. The result stream leaves the east edge below the weight RAM. Test,
# clock, reset and scan pins are on the south edge.
source $::env(FLOW_DIR)/pins.tcl
set tech [ord::get_db_tech]
foreach pin $frozen_pins {
    lassign $pin name layer x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: no port $name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no frozen pin"
    }
}

save_stage 1_1_floorplan
