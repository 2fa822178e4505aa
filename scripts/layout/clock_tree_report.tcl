# ============================================================================
# clock_tree_report.tcl  Clock tree cells, depth and insertion at SS
# ============================================================================
# Run in the layout tool on TREE_DB. TREE_PARASITICS is placement (default),
# global_routing or a SPEF file of the same layout. TREE_OUT gets a copy.

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
    : "$::env(FLOW_HOME)/platforms/asap7"}]
set parasitics [expr {[info exists ::env(TREE_PARASITICS)] ? $::env(TREE_PARASITICS) : "placement"}]
set sdc_file [file join [file dirname [info script]] ../../constraints/flow.sdc]

# ----------------------------------------------------------------------------
# Slow corner and design
# ----------------------------------------------------------------------------
define_corners slow
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib \
        $platform/lib/NLDM/fakeram7_{2048x39,256x256}.lib] {
    read_liberty -corner slow $lib
}
read_db $::env(TREE_DB)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default        { read_spef -corner slow $parasitics }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tree walk and measures
# ----------------------------------------------------------------------------
# Buffers, inverters and clock gates are stages of the tree. Every other pin
# on a clock net ends a path, which keeps its stages and its root gate.
proc walk_tree {net stages gate} {
    lappend ::tree_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        set is_gate [string match ICG* $name]
        if {[[$inst getMaster] isBlock]} {
            lappend ::rams $iterm
        } elseif {![regexp {^(BUF|INV|HB|ICG)} $name]} {
            lappend ::registers [list $iterm $stages $gate]
        } else {
            if {!$is_gate} {
                dict incr ::buffers $name
                dict incr ::thresholds [dict get {L LVT R RVT SL SLVT} [lindex [split $name _] end]]
            }
            set output [$inst findITerm [expr {$is_gate ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                walk_tree [$output getNet] [concat $stages [list [list $iterm $output]]] \
                    [expr {$is_gate && $gate eq "" ? $inst : $gate}]
            }
        }
    }
}

# Midway between the early and late arrival, as the constraints take the
# mean clock arrival. The first wire of every path also holds the delay of
# the driving cell that the constraints put on the clock port.
proc middle {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Routed length, else the rectilinear spanning tree of the pins
proc wire_length {net} {
    if {[$net getWire] ne "NULL"} {
        return [ord::dbu_to_microns [[$net getWire] getLength]]
    }
    set open [lmap iterm [$net getITerms] { list {*}[lrange [$iterm getAvgXY] 1 2] 1e18 }]
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend open [list [$box xCenter] [$box yCenter] 1e18]
    }
    set length 0
    lassign [lindex $open 0] x y
    set open [lrange $open 1 end]
    while {[llength $open]} {
        set open [lsort -real -index 2 [lmap point $open {
            lassign $point u v reach
            list $u $v [expr {min($reach, abs($u - $x) + abs($v - $y))}]
        }]]
        lassign [lindex $open 0] x y reach
        set length [expr {$length + $reach}]
        set open [lrange $open 1 end]
    }
    ord::dbu_to_microns $length
}

proc spread {values} {
    format "%.1f / %.1f / %.1f" [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]
}

proc counts {pairs} {
    join [lmap {name number} $pairs { format "%s %d" $name $number }] ", "
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines [list "Clock trees of $::env(TREE_DB) at SS, wires by $parasitics"]
set block [ord::get_db_block]
foreach clock {clk_core clk_cfg} {
    lassign {{} {} {} {} {}} ::tree_nets ::buffers ::thresholds ::rams ::registers
    walk_tree [[$block findBTerm $clock] getNet] {} ""

    # Each register's insertion split into cells and wires ahead of its root
    # gate, the gate, and cells and wires behind it
    set split {before,cell 0 before,wire 0 gate,cell 0 gate,wire 0 after,cell 0 after,wire 0}
    set gated {}
    set sinks {}
    foreach item $::registers {
        lassign $item sink stages gate
        set part [expr {$gate eq "" ? "after" : "before"}]
        lassign {{} 0.0} hops arrival
        foreach stage [concat $stages [list [list $sink ""]]] {
            lassign $stage input output
            set at [middle $input]
            set out [expr {$output eq "" ? $at : [middle $output]}]
            lappend hops [list [$input getInst] \
                [expr {$output eq "" ? "-" : [llength [[$output getNet] getITerms]] - 1}] \
                [expr {$at - $arrival}] [expr {$out - $at}] $out]
            set kind [expr {[$input getInst] eq $gate ? "gate" : $part}]
            dict set split $part,wire [expr {[dict get $split $part,wire] + $at - $arrival}]
            dict set split $kind,cell [expr {[dict get $split $kind,cell] + $out - $at}]
            set part [expr {$kind eq "gate" ? "after" : $part}]
            set arrival $out
        }
        if {$gate ne ""} { dict lappend gated $gate $arrival }
        lappend sinks [list $arrival [llength $stages] $sink $hops]
    }
    set sinks [lsort -real -index 0 $sinks]
    set count [llength $sinks]
    set insertion [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / $count}]

    set routed [llength [lsearch -all -not [lmap net $::tree_nets {$net getWire}] NULL]]
    set wire [tcl::mathop::+ {*}[lmap net $::tree_nets {wire_length $net}]]

    lappend lines "" [string repeat = 76] $clock [string repeat = 76] [format \
        "%-24s %d registers, %d RAM clock pins, %d clock gates" Sinks $count \
        [llength $::rams] [dict size $gated]]
    foreach {label text} [list \
        "Buffers and inverters" [counts $::buffers] \
        "By threshold"          [counts $::thresholds] \
        "Levels min/mean/max"   [spread [lmap sink $sinks {lindex $sink 1}]] \
        Wire [format "%.0f um on %d nets, %d of them routed" $wire [llength $::tree_nets] $routed] \
        "Insertion min/mean/max" "[spread [lmap sink $sinks {lindex $sink 0}]] ps" \
        "RAM clock pins" [expr {$::rams eq "" ? "none" : "[spread [lmap pin $::rams {middle $pin}]] ps"}]] {
        lappend lines [format "%-24s %s" $label $text]
    }

    lappend lines "" [format "%-24s %9s %9s %9s %7s" "Mean insertion, ps" cells wires total share]
    set parts {"Port to root gates" before "Root gates" gate "Behind gates, ungated" after}
    foreach {label part} [lrange $parts [expr {[dict size $gated] ? 0 : 4}] end] {
        set cell [expr {[dict get $split $part,cell] / $count}]
        set wire [expr {[dict get $split $part,wire] / $count}]
        lappend lines [format "%-24s %9.1f %9.1f %9.1f %6.1f%%" $label $cell $wire \
            [expr {$cell + $wire}] [expr {100 * ($cell + $wire) / $insertion}]]
    }

    # Paths from the port to the latest register and to the median one
    foreach {label index} [list "Latest register" end "Median register" [expr {$count / 2}]] {
        lassign [lindex $sinks $index] arrival levels sink hops
        lappend lines "" "$label [[$sink getInst] getName]" \
            [format "  %-38s %-22s %6s %7s %7s %8s" cell master fanout wire cell arrival]
        foreach hop $hops {
            lassign $hop inst loads wire cell out
            lappend lines [format "  %-38.38s %-22s %6s %7.1f %7.1f %8.1f" [$inst getName] \
                [[$inst getMaster] getName] $loads $wire $cell $out]
        }
    }

    if {![dict size $gated]} continue
    lappend lines "" [format "%-24s %-22s %7s %7s %6s %7s %9s %8s" "Root gate" master "CLK ps" \
        "GCLK ps" fanout "load fF" registers "mean ps"]
    dict for {gate arrivals} $gated {
        set output [$gate findITerm GCLK]
        lappend lines [format "%-24s %-22s %7.1f %7.1f %6d %7.1f %9d %8.1f" [$gate getName] \
            [[$gate getMaster] getName] [middle [$gate findITerm CLK]] [middle $output] \
            [expr {[llength [[$output getNet] getITerms]] - 1}] \
            [get_property [get_nets -of_objects [sta::db_to_sta_pin $output]] capacitance] \
            [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
}

puts [join $lines \n]
if {[info exists ::env(TREE_OUT)]} {
    set out [open $::env(TREE_OUT) w]
    puts $out [join $lines \n]
    close $out
}
