# ============================================================================
# setup.tcl  Libraries, design and constraints of a layout stage
# ============================================================================

set_thread_count $::env(NUM_CORES)
set stage_start [clock milliseconds]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# From the clock tree on, stages set both corners: the slow one times setup
# and the fast one hold.
if {[info exists ::stage_corners]} {
    define_corners {*}$::stage_corners
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# A stage starts from the previous stage's database, the floorplan from the
# synthesized netlist.
proc load_design {{odb ""}} {
    if {$odb eq ""} {
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
            read_lef $lef
        }
        read_verilog $::env(NETLIST)
        link_design $::env(DESIGN_NAME)
    } else {
        read_db $odb
    }

    # Behind the tree, the port budgets count from the registers' mean clock
    # arrival, which needs the wires' estimate before the constraints.
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer $::env(CLOCK_LAYER)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        estimate_parasitics -placement
    }
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::env(TIMER_SETTINGS)
    set_dont_use $::env(DONT_USE_CELLS)

    # M8 and M9 carry only the supply mesh, and the kit leaves them without
    # resistance, which stops any drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

    if {[ord::db_has_core_rows]} {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
    puts [format "stage %s: %.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

proc um {value} {
    ord::microns_to_dbu $value
}

proc dbu {value} {
    ord::dbu_to_microns $value
}

# Endpoints under a hold margin by class, as the repair stages report them
proc hold_classes {margin} {
    set counts [dict create scan 0 ram 0 port 0 register 0]
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -slack_max $margin] {
        set pin [$end pin]
        set start [get_property $end startpoint]
        if {[$pin is_top_level_port] || [$start is_top_level_port]} {
            dict incr counts port
        } elseif {[get_property $pin lib_pin_name] eq "SI"} {
            dict incr counts scan
        } elseif {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict incr counts ram
        } else {
            dict incr counts register
        }
    }
    return $counts
}

# Buffers, inverters and gates of the clock trees, from the clock ports down
proc clock_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
        lappend found [$inst getName]
        if {$output ne "NULL"} {
            lappend found {*}[clock_cells $output]
        }
    }
    return $found
}

proc clock_tree_cells {} {
    set found {}
    foreach port {clk_core clk_cfg} {
        lappend found {*}[clock_cells [[[ord::get_db_block] findBTerm $port] getNet]]
    }
    return [lsort -unique $found]
}

# The built trees and the spare cells are kept out of every later repair and
# recovery. The tree was balanced with its cells' sizes and flavours, and the
# spares must stay where and what the inventory says.
proc hold_tree_and_spares {} {
    set block [ord::get_db_block]
    set held 0
    foreach name [clock_tree_cells] {
        [$block findInst $name] setDoNotTouch 1
        incr held
    }
    set spares 0
    foreach inst [$block getInsts] {
        if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
            $inst setDoNotTouch 1
            incr spares
        }
    }
    puts "held from repair: $held clock tree cells, $spares spare cells"
}
