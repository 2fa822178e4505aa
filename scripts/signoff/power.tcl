# ==============================================================================
# power.tcl  Standard-cell power of the workload's windows at TT
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design TT

# ------------------------------------------------------------------------------
# One report per window
# ------------------------------------------------------------------------------
# Each SAIF holds the activity of one window on every cell pin, so a later
# read replaces the whole of the earlier one.
foreach window {load idle} {
    set saif [file join $::env(OWN_DIR) power $window.saif]
    if {![file exists $saif]} {
        error "missing activity $saif"
    }
    read_saif -scope douz_gme_tb/dut $saif
    set report [own_report power_$window.rpt]
    set header [open $report w]
    puts $header "Power at TT in func, window $window ($::clock_mode)"
    puts $header "database $::env(OWN_DB), activity $saif\n"
    close $header
    report_activity_annotation >> $report
    report_power -digits 4 >> $report
    puts "power: $window window written to $report"
}
