# ==============================================================================
# stage_balance.tcl  Worst path of each datapath stage at SS
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design SS

set first_stage 1
set last_stage  16
set limit       $::env(OWN_STAGE_SPREAD_PS)

# ------------------------------------------------------------------------------
# Endpoints by stage
# ------------------------------------------------------------------------------
# A register belongs to stage NN when its name carries the suffix _pNN, copies
# made on the placed database included. Scan inputs are held in this mode,
# so only D pins count.
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[regexp {_p([0-9][0-9])(?![0-9A-Za-z])[^/]*/D$} $name -> digits]} {
        set stage [scan $digits %d]
        if {$stage >= $first_stage && $stage <= $last_stage} {
            lappend endpoints($stage) $pin
        }
    }
}

# ------------------------------------------------------------------------------
# Worst path per stage
# ------------------------------------------------------------------------------
set report [open [own_report stage_balance.txt] w]
set header [format "%-6s %9s %10s %11s  %s" stage endpoints slack_ps arrival_ps "worst path"]
puts $report "Stage balance at SS in func ($::clock_mode)"
puts $report "database $::env(OWN_DB)"
puts $report ""
puts $report $header
puts $header

set missing {}
set slacks {}
for {set stage $first_stage} {$stage <= $last_stage} {incr stage} {
    set label [format p%02d $stage]
    if {![info exists endpoints($stage)]} {
        lappend missing $label
        continue
    }
    set paths [find_timing_paths -to $endpoints($stage) -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        lappend missing $label
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set arrival [get_property $path arrival]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    lappend slacks [list $slack $label]
    set line [format "%-6s %9d %10.1f %11.1f  %s -> %s" $label [llength $endpoints($stage)] \
                  $slack $arrival $from $to]
    puts $report $line
    puts $line
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $missing] > 0} {
    set verdict "stage_balance: FAIL no timed endpoints in [join $missing {, }]"
} else {
    set sorted [lsort -real -index 0 $slacks]
    set worst [lindex $sorted 0]
    set best [lindex $sorted end]
    set spread [expr {[lindex $best 0] - [lindex $worst 0]}]
    set result [expr {$spread <= $limit ? "PASS" : "FAIL"}]
    set verdict [format "stage_balance: %s spread %.1f ps (worst %s %.1f ps, best %s %.1f ps) against at most %s ps" \
                     $result $spread [lindex $worst 1] [lindex $worst 0] [lindex $best 1] [lindex $best 0] $limit]
}
puts $report ""
puts $report $verdict
close $report
puts $verdict
exit [expr {[string match "*: PASS*" $verdict] ? 0 : 1}]
