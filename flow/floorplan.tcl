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
# The core holds the netlist's cells and the macros at the starting
# utilization, 1.3 times as wide as tall.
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

set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT_WIDTH))}]

# A netlist far below the planned size still gets a core that holds the RAM
# row, with room on both sides, at a lower utilization.
set least_width [expr {$row_width + $weight_width + 2 * $::env(WEIGHT_GAP)}]
if {$core_width < $least_width} {
    puts "floorplan: core widened from [format %.1f $core_width] to [format %.1f $least_width] um for the RAM row"
    set core_width $least_width
    set core_area [expr {$core_width * $core_width / $::env(CORE_ASPECT_WIDTH)}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]

# The field RAMs stand flush with the north core edge, and their pins must
# fall on M4 tracks, so the row count is chosen for the least gap between the
# RAMs' top and the core's top.
set m4_pitch [um 0.048]
set best_gap $m4_pitch
set best_rows $rows
for {set candidate $rows} {$candidate < $rows + 8} {incr candidate} {
    set top [um [expr {$::env(CORE_MARGIN) + $candidate * $row_height}]]
    set gap [expr {($top - [$field_master getHeight]) % $m4_pitch}]
    if {$gap < $best_gap} {
        set best_gap $gap
        set best_rows $candidate
    }
}
set rows $best_rows

initialize_floorplan -site $::env(PLACE_SITE) -rows $rows -sites $sites \
    -core_space $::env(CORE_MARGIN)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core [$block getCoreArea]
set core_x0 [dbu [$core xMin]]
set core_y0 [dbu [$core yMin]]
set core_x1 [dbu [$core xMax]]
set core_y1 [dbu [$core yMax]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows, %d sites)" \
    $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $rows $sites]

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
# The vector stream enters the west edge's upper part, nearest the field
# RAMs, and the register file its lower part. The result stream leaves the
# east edge below the weight RAM. Test, clock and reset pins are on the
# south edge.
set ports_west {}
set ports_east {}
set ports_south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        vec_* - cfg_* { lappend ports_west $name }
        res_*         { lappend ports_east $name }
        default       { lappend ports_south $name }
    }
}
set vec_ports [lsearch -all -inline -glob $ports_west vec_*]
set cfg_ports [lsearch -all -inline -glob $ports_west cfg_*]
set west_split [expr {$core_y0 + $::env(PIN_WEST_SPLIT) * ($core_y1 - $core_y0)}]
set east_top [expr {$weight_y - $::env(MACRO_ROWS_HALO_Y)}]
set_io_pin_constraint -pin_names $vec_ports -region left:[format %.3f-%.3f $west_split $core_y1]
set_io_pin_constraint -pin_names $cfg_ports -region left:[format %.3f-%.3f $core_y0 $west_split]
set_io_pin_constraint -pin_names $ports_east -region right:[format %.3f-%.3f $core_y0 $east_top]
set_io_pin_constraint -pin_names $ports_south -region bottom:[format %.3f-%.3f $core_x0 $core_x1]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 5

save_stage 1_1_floorplan
