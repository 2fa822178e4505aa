# ============================================================================
# stage_slacks.tcl  Endpoint slacks and clock arrivals of a layout stage
# ============================================================================
# Run in the layout tool with the flow's variables. SLACK_DB names the stage
# database, SLACK_PARASITICS is placement, global_routing or extract, and
# SLACK_OUT the table. Hold is read at the fast corner and setup at the slow
# one, in the functional mode unless SLACK_SDC names another.

set stage_corners {slow fast}
set clock_tree_built 1
if {[info exists ::env(SLACK_SDC)]} {
    set ::env(SDC_FILE) $::env(SLACK_SDC)
} else {
    set ::env(SDC_FILE) constraints/func.sdc
}
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(SLACK_DB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
switch -exact -- $::env(SLACK_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extract        { extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing }
    default        { error "stage_slacks: SLACK_PARASITICS is $::env(SLACK_PARASITICS), not placement, global_routing or extract" }
}

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------
# The search returns one path for each endpoint in each clock group, so an
# endpoint that both clocks capture keeps the worse of its two.
proc endpoint_slacks {delay scene} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $delay -scene $scene \
                     -group_path_count 100000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

set hold [endpoint_slacks min fast]
set setup [endpoint_slacks max slow]
if {[dict size $hold] == 0 || [dict size $setup] == 0} {
    error "stage_slacks: no timed endpoints in $::env(SLACK_DB)"
}

set out [open $::env(SLACK_OUT) w]
puts $out "# [file tail $::env(SLACK_DB)] with $::env(SLACK_PARASITICS) parasitics against $::env(SDC_FILE)"
puts $out "# slack endpoint hold_fast_ps setup_slow_ps"
puts $out "# sink, mean and reference: clock pin slow_ps fast_ps"
foreach name [lsort -unique [concat [dict keys $hold] [dict keys $setup]]] {
    set values {}
    foreach table [list $hold $setup] {
        lappend values [expr {[dict exists $table $name] ? [format %.3f [dict get $table $name]] : "-"}]
    }
    puts $out [join [list slack $name {*}$values] \t]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Midway between early and late rising arrival, as the port budgets count
# them
proc rising_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [format %.3f [expr {($early + $late) / 2.0}]]
    }
    return "-"
}

foreach clock [lmap item [all_clocks] {get_property $item name}] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        puts $out [join [list sink $clock $name [rising_arrival $pin $clock slow] \
            [rising_arrival $pin $clock fast]] \t]
    }
    puts $out [join [list mean $clock - [format %.3f [mean_clock_arrival $clock slow]] \
        [format %.3f [mean_clock_arrival $clock fast]]] \t]

    set reference [lindex [at_mean_arrival $clock] 3]
    puts $out [join [list reference $clock [get_full_name $reference] \
        [rising_arrival $reference $clock slow] [rising_arrival $reference $clock fast]] \t]
}
puts $out end
close $out

puts [format "stage_slacks: %d hold and %d setup endpoints, worst hold %.1f ps at fast, worst setup %.1f ps at slow" \
    [dict size $hold] [dict size $setup] [worst_slack -min -scene fast] [worst_slack -max -scene slow]]
