# ==============================================================================
# timer_compare.tcl  Endpoint slacks of a layout from given inputs
# ==============================================================================
# Runs in the layout tool and in OpenROAD alike, so that the two tables differ
# only by the timer. COMPARE_DEF, COMPARE_SPEF, COMPARE_SDC (a list),
# COMPARE_LIBS and COMPARE_LEFS (lists) name the inputs, COMPARE_OUT the
# table. COMPARE_DELAY is max (setup, the default) or min (hold).
# COMPARE_SETTINGS may name a Tcl file of timer settings, sourced after the
# constraints. COMPARE_PATHS may name a file of endpoints whose worst path is
# written in full to COMPARE_REPORT.

if {[info exists ::env(COMPARE_THREADS)]} {
    set_thread_count $::env(COMPARE_THREADS)
}

proc input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "timer_compare: $name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        error "timer_compare: cannot read $path"
    }
    return $path
}

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
foreach lib [input COMPARE_LIBS] {
    read_liberty [readable $lib]
}
set_cmd_units -time ps
foreach lef [input COMPARE_LEFS] {
    read_lef [readable $lef]
}
read_def [readable [input COMPARE_DEF]]

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which the SDC
# measures as it is read, and only where clock_tree_built is set. The wires
# must be in place before it, and the file is read again behind it because a
# net's reduced model is kept from the first arrival on, where the SDC's
# set_load would not reach it.
set spef [readable [input COMPARE_SPEF]]
read_spef $spef
set clock_tree_built 1
foreach sdc [input COMPARE_SDC] {
    read_sdc [readable $sdc]
}
read_spef $spef

foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {[info exists ::env(COMPARE_SETTINGS)] && $::env(COMPARE_SETTINGS) ne ""} {
    source [readable $::env(COMPARE_SETTINGS)]
}

# ------------------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------------------
# One path per endpoint and clock group, so an endpoint that two groups share
# keeps the worse slack.
set delay [expr {[info exists ::env(COMPARE_DELAY)] ? $::env(COMPARE_DELAY) : "max"}]
if {$delay ni {max min}} {
    error "timer_compare: COMPARE_DELAY is $delay, not max or min"
}
set check [dict get {max setup min hold} $delay]
set slacks {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
    }
}
if {[dict size $slacks] == 0} {
    error "timer_compare: no timed $check endpoints"
}

set out [open [input COMPARE_OUT] w]
puts $out "# $check slack (ps) of [file tail $::env(COMPARE_DEF)] with [file tail $spef]"
dict for {name slack} $slacks {
    puts $out [join [list $check $name [format %.3f $slack]] \t]
}
puts $out end
close $out

# ------------------------------------------------------------------------------
# Full paths
# ------------------------------------------------------------------------------
if {[info exists ::env(COMPARE_PATHS)] && $::env(COMPARE_PATHS) ne ""} {
    set report [input COMPARE_REPORT]
    close [open $report w]
    set names [open [readable $::env(COMPARE_PATHS)]]
    foreach name [split [read $names] \n] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "timer_compare: no pin $name"
        }
        report_checks -path_delay $delay -to $pin -format full_clock_expanded \
            -fields {slew capacitance input_pin} -digits 2 >> $report
    }
    close $names
}

puts [format "timer_compare: %d %s endpoints, worst %.1f ps" [dict size $slacks] $check [worst_slack -$delay]]
