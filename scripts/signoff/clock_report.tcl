# ==============================================================================
# clock_report.tcl  Utilization, skew and insertion delay at one corner
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(OWN_CORNER)
load_design $corner

proc captured {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    sta::redirect_string_end
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set area [captured report_design_area]
if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> cell_area utilization]} {
    error "no utilization in: $area"
}

# Both clocks of the design must be defined
set clocks [lsort [lmap item [all_clocks] {get_full_name $item}]]
foreach clock {clk_cfg clk_core} {
    if {$clock ni $clocks} {
        error "no clock $clock in $::env(OWN_SDC)"
    }
}

set lines [list [format "%-6s %-8s %12s %12s %14s %13s" corner clock latency_min latency_max setup_skew_ps hold_skew_ps]]
set raw "Clocks at $corner in func ($::clock_mode)\ndatabase $::env(OWN_DB)\n\n$area\n"
foreach clock $clocks {
    set latency [captured "report_clock_latency -clock $clock -digits 1"]
    set setup [captured "report_clock_skew -clock $clock -setup -digits 1"]
    set hold [captured "report_clock_skew -clock $clock -hold -digits 1"]
    append raw "\n$latency\n$setup\n$hold\n"

    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $latency -> earliest latest]} {
        error "no latency for $clock in: $latency"
    }
    if {![regexp {([-0-9.]+)\s+setup skew} $setup -> setup_skew]} {
        error "no setup skew for $clock in: $setup"
    }
    if {![regexp {([-0-9.]+)\s+hold skew} $hold -> hold_skew]} {
        error "no hold skew for $clock in: $hold"
    }
    lappend lines [format "%-6s %-8s %12.1f %12.1f %14.1f %13.1f" $corner $clock $earliest $latest $setup_skew $hold_skew]
}
lappend lines [format "%-6s utilization %.1f%%, cell area %.0f um2" $corner $utilization $cell_area]

set summary [join $lines \n]
set report [open [own_report clock_report_$corner.txt] w]
puts $report $summary
puts $report "\n$raw"
close $report
puts $summary
