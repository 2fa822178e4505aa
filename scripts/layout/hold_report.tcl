# ==============================================================================
# hold_report.tcl  Hold buffers and hold checks by endpoint class
# ==============================================================================
# Run in the layout tool with the flow's variables. HOLD_DB names a database
# from the tree stage on, HOLD_PARASITICS is placement, global_routing,
# extraction or a SPEF file, and HOLD_OUT names the report.

set stage_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(HOLD_DB)

# A SPEF file serves the fast corner only, so every figure is taken there
set parasitics $::env(HOLD_PARASITICS)
switch -- $parasitics {
    placement {}
    global_routing { estimate_parasitics -global_routing }
    extraction { extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing }
    default { read_spef -corner fast $parasitics }
}
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0}]
set block [ord::get_db_block]
set classes {"scan input" "RAM input" "output port" "register data" "input port" \
             "clock-gate enable" "other"}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc ps {seconds} { expr {$seconds * 1e12} }
proc plain {name} { string map {\\ {}} $name }
proc is_buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc median {values} { lindex [lsort -real $values] [expr {[llength $values] / 2}] }
proc field {name key} { dict get $::records $name $key }
proc values {names key} { lsort -real [lmap name $names { field $name $key }] }
proc worst {names} { lindex [lsort -real -index 1 [lmap name $names { list $name [field $name slack] }]] 0 0 }
proc pick {names key value} { lmap name $names { if {[field $name $key] ne $value} continue; set name } }
proc below {names limit {key slack}} { llength [lmap value [values $names $key] { if {$value >= $limit} continue; set value }] }

proc worst_path {args} {
    lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 {*}$args] 0
}

# Early and late arrival of the rising clock at a pin
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "hold_report: no rising clock at [get_full_name $pin]"
    }
    list $early $late
}

# Loads behind buffers and inverters, each with 1 where it ends a path
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output [$inst findITerm Y]
        if {[is_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend loads {*}[net_loads [$output getNet]]
        } else {
            lappend loads [list [sta::db_to_sta_pin $iterm] [expr {[$master isSequential] || [$master isBlock]}]]
        }
    }
    foreach bterm [$net getBTerms] { lappend loads [list [sta::find_pin [$bterm getName]] 1] }
    return $loads
}

# A scan input shifts when a register drives it through buffers alone
proc scan_source {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "port" }
    set inst [$driver getInst]
    if {[is_buffer $inst]} { return [scan_source [$inst findITerm A]] }
    expr {[[$inst getMaster] isSequential] ? "shift" : "logic"}
}

# Class and clocks of an endpoint's worst hold path. The nominal skew is
# taken between the means of early and late arrival, so it holds no derate.
proc record {end} {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $::records $name]} { return $name }
    set start [get_property $end startpoint]
    set from_port [get_property $start is_port]
    if {$from_port} {
        set launch [ps [[[$end path] start_path] arrival]]
        set late $launch
    } else {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter is_register_clock]
        lassign [clock_arrival [lindex $clock_pin 0]] launch late
    }
    set capture [ps [$end target_clk_delay]]
    lassign [clock_arrival [get_property $end endpoint_clock_pin]] capture_early capture_late
    set class "other"
    set detail ""
    if {[get_property $pin is_port]} {
        set class "output port"
    } else {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        set port [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            set class "RAM input"
            set detail "[plain [[$iterm getInst] getName]] [regsub {\[.*} $port {}]"
        } elseif {[string match ICG* [$master getName]]} {
            set class "clock-gate enable"
        } elseif {$port eq "SI"} {
            set class "scan input"
            set detail [scan_source $iterm]
        } elseif {$from_port} {
            set class "input port"
        } elseif {[$master isSequential]} {
            set class "register data"
        }
    }
    dict set ::records $name [dict create class $class detail $detail start [get_full_name $start] \
        launch $launch capture $capture skew [expr {$capture - $launch}] \
        nominal [expr {($capture_early + $capture_late - $launch - $late) / 2}] \
        hold [ps [$end margin]] crpr [ps [$end crpr]] slack [ps [$end slack]]]
    return $name
}

# ------------------------------------------------------------------------------
# Hold buffers and the endpoints that they pad
# ------------------------------------------------------------------------------
# A buffer counts under the class of its worst endpoint, so that a chain of
# buffers counts under the one endpoint that it pads.
set records {}
set buffer_count 0
set logic_loads 0
set overlaps {}
set detail_buffers {}
foreach class $classes {
    set buffers($class) 0
    set padded($class) {}
    set missed($class) {}
}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr buffer_count
    set ends {}
    foreach load [net_loads [[$inst findITerm Y] getNet]] {
        lassign $load pin ending
        set end [worst_path [expr {$ending ? "-to" : "-through"}] $pin]
        incr logic_loads [expr {!$ending}]
        if {$end ne ""} { lappend ends [record $end] }
    }
    set name [expr {[llength $ends] ? [worst $ends] : ""}]
    set class [expr {$name eq "" ? "other" : [field $name class]}]
    incr buffers($class)
    dict incr detail_buffers "$class [expr {$name eq "" ? "" : [field $name detail]}]"
    foreach name $ends { lappend padded([field $name class]) $name }
    set kinds [lsort -unique [lmap name $ends { field $name class }]]
    if {[llength $kinds] > 1} { dict incr overlaps [join $kinds " + "] }
}

set under_margin [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1]
foreach end $under_margin {
    set name [record $end]
    lappend missed([field $name class]) $name
}
foreach class $classes {
    set names($class) [lsort -unique [concat $padded($class) $missed($class)]]
}

# ------------------------------------------------------------------------------
# RAM clocks against the registers
# ------------------------------------------------------------------------------
set register_late {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend register_late [lindex [clock_arrival $pin] 1]
    }
}
set register_late [lsort -real $register_late]
set rams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    set late [lindex [clock_arrival [sta::db_to_sta_pin $iterm]] 1]
    lappend rams [list [plain [$inst getName]] [lindex [clock_arrival [sta::db_to_sta_pin $input]] 1] $late \
        [expr {100.0 * ([lsearch -real -bisect $register_late $late] + 1) / [llength $register_late]}] \
        [plain [$driver getName]]]
}

# ------------------------------------------------------------------------------
# Functional mode
# ------------------------------------------------------------------------------
# The flow's constraints leave scan_en free. Every endpoint is timed again
# with the scan controls at their functional values.
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach name [dict keys $records] {
    set end [worst_path -to [sta::find_pin $name]]
    dict set records $name func [expr {$end eq "" ? 1e9 : [ps [$end slack]]}]
}
unset_case_analysis [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set out [open $::env(HOLD_OUT) w]
proc say {args} {
    set line [expr {[llength $args] > 1 ? [format {*}$args] : [lindex $args 0]}]
    puts $::out $line
    puts $line
}

proc spread {names key} {
    set sorted [values $names $key]
    expr {[llength $sorted] ? [format "%.0f/%.0f/%.0f" [lindex $sorted 0] [median $sorted] \
        [lindex $sorted end]] : "-"}
}

say "Hold of $::env(HOLD_DB) at the fast corner, $parasitics parasitics: $buffer_count hold\
     buffers, [llength $under_margin] endpoints under $margin ps, [below [dict keys $records] 0] under 0 ps"
say "Skew is capture less launch clock arrival of the worst hold path, with derates and without"
say "reconvergence credit, nominal skew the same from mean arrivals; min/median/max in ps."
say ""
say "%-17s %5s %6s %7s %4s %4s  %-11s %-11s %-9s %s" class ends padded buffers <0 <$margin \
    skew nominal hold slack
foreach class $classes {
    say "%-17s %5d %6d %7d %4d %4d  %-11s %-11s %-9s %s" $class [llength $names($class)] \
        [llength [lsort -unique $padded($class)]] $buffers($class) [below $missed($class) 0] \
        [llength $missed($class)] [spread $names($class) skew] [spread $names($class) nominal] \
        [spread $names($class) hold] [spread $names($class) slack]
}
say "Loads of hold buffers reached through logic: $logic_loads"
dict for {kinds count} $overlaps { say "Hold buffers with loads in $kinds: $count" }

say ""
say "By detail: endpoints under $margin ps with scan_en free (flow) and held at 0 (func), median"
say "launch, and capture, hold and slack of the worst endpoint, worst func slack (ps)."
say "%-52s %4s %7s %4s %4s %7s %7s %5s %6s %6s" detail ends buffers flow func launch capture hold \
    slack func
foreach class $classes {
    foreach detail [lsort -unique [lmap name $names($class) { field $name detail }]] {
        set group [pick $names($class) detail $detail]
        set name [worst $group]
        set buffer_key "$class $detail"
        say "%-52s %4d %7d %4d %4d %7.1f %7.1f %5.1f %6.1f %6.1f" [string trim $buffer_key] \
            [llength $group] [expr {[dict exists $detail_buffers $buffer_key] ? \
            [dict get $detail_buffers $buffer_key] : 0}] [below $group $margin] \
            [below $group $margin func] [median [values $group launch]] [field $name capture] \
            [field $name hold] [field $name slack] [lindex [values $group func] 0]
    }
}

say ""
say "RAM clock pins: late arrival at the driver's input and at the pin, share of clk_core"
say "registers clocked earlier, which arrive at %.1f/%.1f/%.1f ps." \
    [lindex $register_late 0] [median $register_late] [lindex $register_late end]
say "%-34s %9s %7s %9s  %s" RAM "driver in" pin "registers" driver
foreach ram $rams { say "%-34s %9.1f %7.1f %8.1f%%  %s" {*}$ram }

say ""
say "Worst hold path of each class (ps):"
foreach class $classes {
    if {![llength $names($class)]} continue
    set name [worst $names($class)]
    say "  %-17s %s -> %s" $class [field $name start] $name
    say "  %-17s launch %.1f capture %.1f skew %.1f nominal %.1f reconvergence %.1f hold %.1f slack %.1f" \
        "" [field $name launch] [field $name capture] [field $name skew] [field $name nominal] \
        [field $name crpr] [field $name hold] [field $name slack]
}
close $out
