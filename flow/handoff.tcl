# ============================================================================
# handoff.tcl  Hand-off views of the final layout
# ============================================================================

set_thread_count $::env(NUM_CORES)
set start [clock milliseconds]
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
if {$step eq "layout"} {
    read_db $::env(HANDOFF_ODB)

    # Every layer that the block uses is closed over the whole outline. The
    # top routes nothing across the block and feeds the supplies from above,
    # at the M9 pins.
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
    write_verilog $out/$::env(DESIGN_NAME).v
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output.
if {$step eq "corner"} {
    set corner $::env(HANDOFF_CORNER)
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_db $::env(HANDOFF_ODB)

    # Parasitics
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/$::env(DESIGN_NAME)_$corner.spef
    read_spef $out/$::env(DESIGN_NAME)_$corner.spef

    # Constraints
    # The SDC is the signed-off mode without its driving cells, because the
    # model would count the clock port's driver into every arc.
    set clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]

    # Insertion delay and slack
    report_clock_latency
    foreach clock {clk_core clk_cfg} {
        puts [format "handoff %s %s mean_arrival_ps %.1f" $corner $clock \
                  [mean_clock_arrival $clock]]
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
        -cell_name $::env(DESIGN_NAME) $out/$::env(DESIGN_NAME)_$corner.lib
}

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------
# The views are read as an integrator would, by another reader than the one
# that wrote them.
if {$step eq "check"} {
    set design $::env(DESIGN_NAME)
    set failures 0

    # Abstract
    read_lef $::env(TECH_LEF)
    read_lef $out/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        puts "FAIL lef: no macro $design"
        exit 1
    }
    set signals 0
    set supplies {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    lappend supplies [$term getName]/[[$box getTechLayer] getName]
                }
            }
        } else {
            incr signals
        }
    }
    set supplies [lsort -unique $supplies]
    set obstructions [llength [$master getObstructions]]
    puts [format "handoff lef: %s %.3f x %.3f um, %d signal pins, supplies %s, %d obstructions" \
              $design [ord::dbu_to_microns [$master getWidth]] \
              [ord::dbu_to_microns [$master getHeight]] $signals $supplies $obstructions]
    if {$signals != $::env(HANDOFF_PINS) || $supplies ne {VDD/M9 VSS/M9} || $obstructions == 0} {
        puts "FAIL lef"
        incr failures
    }

    # Timing models
    foreach corner $::env(HANDOFF_CORNERS) {
        read_liberty $out/${design}_$corner.lib
        set cell [get_lib_cells -quiet ${design}_$corner/$design]
        set names [lmap pin [get_lib_pins -quiet ${design}_$corner/$design/*] {get_name $pin}]
        set ports [llength [lmap name $names {
            if {[string first \[ $name] < 0 && [lsearch -glob $names "$name\\\[*"] >= 0} continue
            set name
        }]]
        puts "handoff lib $corner: [llength $cell] cell, $ports pins"
        if {[llength $cell] != 1 || $ports != $::env(HANDOFF_PINS)} {
            puts "FAIL lib $corner"
            incr failures
        }
    }

    # Netlist, parasitics and constraints
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_verilog $out/$design.v
    link_design $design
    set instances [llength [get_cells *]]
    puts "handoff netlist: $instances instances"
    if {$instances == 0} {
        puts "FAIL netlist"
        incr failures
    }
    foreach corner $::env(HANDOFF_CORNERS) {
        read_spef $out/${design}_$corner.spef
        set nets [llength [get_nets *]]
        puts "handoff spef $corner: read, $nets nets"
    }
    foreach mode $::env(HANDOFF_MODES) {
        read_sdc $out/sdc/$mode.sdc
        puts "handoff sdc $mode: [llength [all_clocks]] clocks"
        if {[llength [all_clocks]] != 2} {
            puts "FAIL sdc $mode"
            incr failures
        }
    }

    if {$failures} {
        puts "FAIL handoff: $failures views"
        exit 1
    }
    puts "PASS handoff views read back"
}

puts [format "handoff %s: %.1f s" $step [expr {([clock milliseconds] - $start) / 1000.0}]]
