# ==============================================================================
# module_power.tcl  Full-load power by module and cell class
# ==============================================================================
# Run in the layout tool with the own checks' variables (OWN_DB, OWN_SDC,
# OWN_SPEF, OWN_THREADS), POWER_SAIF, POWER_CELLS (the TSV of module_cells.py
# on the same layout) and POWER_OUT. POWER_REPORT names the power check's
# report of the same window, whose standard-cell total must be met within 0.1%.
# POWER_REGISTERS gets one line for each register, POWER_INSTANCES one for each
# instance.

source [file join [file dirname [info script]] ../signoff/setup.tcl]
load_design TT
read_saif -scope douz_gme_tb/dut $::env(POWER_SAIF)
report_power -digits 4
set corner [sta::cmd_corner]

# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------
set attribution [dict create]
set handle [open $::env(POWER_CELLS)]
gets $handle header
if {$header ne "instance\tcell\tclass\tarea\tmodule\tsubmodule\tgroup"} {
    error "$::env(POWER_CELLS) is not an attribution table"
}
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set attribution [lindex $fields 0] [lrange $fields 2 end]
}
close $handle

# ------------------------------------------------------------------------------
# Power of every instance
# ------------------------------------------------------------------------------
proc add {table key values {share 1.0}} {
    upvar $table sums
    if {![info exists sums($key)]} {
        set sums($key) {0 0 0}
    }
    set sums($key) [lmap sum $sums($key) value $values { expr {$sum + $value * $share} }]
}

array set by_class {}
array set by_module {}
array set by_submodule {}
array set by_group {}
array set shared {}
set registers {}
set macro {0 0 0}
set instances [expr {[info exists ::env(POWER_INSTANCES)] ? [open $::env(POWER_INSTANCES) w] : ""}]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    lassign [sta::instance_power $inst $corner] internal switching leakage total
    set values [list $internal $switching $leakage]
    if {![dict exists $attribution $name]} {
        if {$total != 0.0} {
            error "no attribution for $name, which draws $total W"
        }
        continue
    }
    lassign [dict get $attribution $name] class area modules submodules groups
    if {$instances ne ""} {
        puts $instances [join [list $name $class {*}$values] \t]
    }
    if {$class eq "RAM"} {
        set macro [lmap sum $macro value $values { expr {$sum + $value} }]
        continue
    }
    add by_class $class $values
    foreach key $modules {
        add by_module [list $key $class] $values [expr {1.0 / [llength $modules]}]
        if {[llength $modules] > 1} {
            add shared $key $values [expr {1.0 / [llength $modules]}]
        }
    }
    foreach key $submodules {
        add by_submodule [list $key $class] $values [expr {1.0 / [llength $submodules]}]
    }
    foreach key $groups {
        add by_group [list $key $class] $values [expr {1.0 / [llength $groups]}]
    }
    if {$class in {register copy}} {
        set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock"]
        if {[llength $clock_pin]} {
            lappend registers [list $inst $name $class $values $clock_pin]
        }
    }
}

if {$instances ne ""} {
    close $instances
}

# ------------------------------------------------------------------------------
# Total against the power check
# ------------------------------------------------------------------------------
set cells_total 0.0
foreach class [array names by_class] {
    set cells_total [expr {$cells_total + [tcl::mathop::+ {*}$by_class($class)]}]
}
set design [sta::design_power $corner]
set standard [expr {[lindex $design 3] - [lindex $design 19]}]
puts [format "standard cells %.4f mW here, %.4f mW by the whole design" \
    [expr {$cells_total * 1e3}] [expr {$standard * 1e3}]]
if {abs($cells_total - $standard) > 1e-3 * $standard} {
    error "instance sum misses the design's standard-cell power"
}
if {[info exists ::env(POWER_REPORT)]} {
    set report [open $::env(POWER_REPORT)]
    set text [read $report]
    close $report
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> check_total]
        || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> check_macro]} {
        error "no Total and Macro lines in $::env(POWER_REPORT)"
    }
    set check [expr {$check_total - $check_macro}]
    puts [format "power check %.4f mW, difference %.3f%%" [expr {$check * 1e3}] \
        [expr {100.0 * ($cells_total - $check) / $check}]]
    if {abs($cells_total - $check) > 1e-3 * $check} {
        error "instance sum misses the power check's figure by more than 0.1%"
    }
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
set classes {register copy {clock gate} clock {hold buffer} {repair buffer} {port buffer} \
             {scan enable} combinational}
set families {register {register} copy {copy} clock {{clock gate} clock} \
              buffer {{hold buffer} {repair buffer} {port buffer} {scan enable}} logic {combinational}}
proc mw {values} { format %9.4f [expr {[tcl::mathop::+ {*}$values] * 1e3}] }

puts "\nBy class (mW)"
puts [format "%-16s %9s %9s %9s %9s" class internal switching leakage total]
foreach class $classes {
    if {![info exists by_class($class)]} continue
    lassign $by_class($class) internal switching leakage
    puts [format "%-16s %9.4f %9.4f %9.4f %s" $class [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [mw $by_class($class)]]
}
puts [format "%-16s %39.4f" total [expr {$cells_total * 1e3}]]
puts [format "%-16s %s (not in the total)" RAM [mw $macro]]

foreach {title table} {"By module (mW)" by_module "One level down (mW)" by_submodule} {
    puts "\n$title"
    set header [format "%-24s %9s %9s %9s %9s %9s %9s" module {*}[dict keys $families] total]
    puts [expr {$table eq "by_module" ? "$header    shared" : $header}]
    set keys [lsort -unique [lmap key [array names $table] { lindex $key 0 }]]
    if {$table eq "by_submodule"} {
        set keys [lsearch -all -inline -regexp $keys {^(u_solver|lanes|gates)\.}]
    }
    foreach key $keys {
        set row {}
        set sum 0.0
        foreach {family members} $families {
            set value 0.0
            foreach class $members {
                if {[info exists ${table}([list $key $class])]} {
                    set value [expr {$value + [tcl::mathop::+ {*}[set ${table}([list $key $class])]]}]
                }
            }
            lappend row [format %9.4f [expr {$value * 1e3}]]
            set sum [expr {$sum + $value}]
        }
        set line [format "%-24s %s %9.4f" $key [join $row " "] [expr {$sum * 1e3}]]
        if {$table eq "by_module"} {
            set part [expr {[info exists shared($key)] ? [tcl::mathop::+ {*}$shared($key)] : 0.0}]
            append line [format " %9.4f" [expr {$part * 1e3}]]
        }
        puts $line
    }
}
set part 0.0
foreach key [array names shared] {
    set part [expr {$part + [tcl::mathop::+ {*}$shared($key)]}]
}
puts [format "cells that reach two or more modules draw %.4f mW" [expr {$part * 1e3}]]

# ------------------------------------------------------------------------------
# Summary for module_cells.py
# ------------------------------------------------------------------------------
set out [open $::env(POWER_OUT) w]
puts $out "kind\tkey\tclass\tinternal\tswitching\tleakage\ttotal"
foreach {kind table} {class by_class module by_module submodule by_submodule group by_group} {
    foreach key [lsort [array names $table]] {
        set values [set ${table}($key)]
        if {$kind eq "class"} {
            set key [list total $key]
        }
        puts $out [join [list $kind {*}$key {*}$values [tcl::mathop::+ {*}$values]] \t]
    }
}
close $out
puts "\nmodule_power: summary written to $::env(POWER_OUT)"

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# A register's clock pin share is the internal power that is left once its
# other pins no longer toggle. The other pins keep their duty, which selects the
# clock pin's tables, and the activities are set last, after every sum.
if {[info exists ::env(POWER_REGISTERS)]} {
    set rates {}
    foreach entry $registers {
        lassign $entry inst name class values clock_pin
        set rate [lindex [get_property $clock_pin activity] 0]
        foreach pin_name {D QN} {
            lappend rate [lindex [get_property [get_pins $name/$pin_name] activity] 0]
        }
        lappend rates $rate
        foreach pin [get_pins -of_objects $inst] {
            if {$pin ne $clock_pin} {
                lappend by_duty([lindex [get_property $pin activity] 1]) $pin
            }
        }
    }
    foreach duty [array names by_duty] {
        set_power_activity -pins $by_duty($duty) -activity 0 -duty $duty
    }

    set out [open $::env(POWER_REGISTERS) w]
    puts $out [join {register cell class internal switching leakage clock_pin clock_slew_ps \
        clock_per_s data_per_s output_per_s} \t]
    foreach entry $registers rate $rates {
        lassign $entry inst name class values clock_pin
        set clock_share [lindex [sta::instance_power $inst $corner] 0]
        puts $out [join [list $name [get_property $inst ref_name] $class {*}$values $clock_share \
            [get_property $clock_pin slew_max] {*}$rate] \t]
    }
    close $out
    puts "module_power: registers written to $::env(POWER_REGISTERS)"
}
