# ==============================================================================
# setup.tcl  Corner libraries, database and parasitics of an own check
# ==============================================================================

set_thread_count $::env(OWN_THREADS)

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
# The flow lists the slow views. The other corners are the same files with the
# corner in the name. The RAMs have one view, which serves every corner.
proc corner_libraries {corner} {
    set libraries {}
    foreach lib $::env(LIB_FILES) {
        set view [string map [list _SS_ _${corner}_] $lib]
        if {![file exists $view]} {
            error "no $corner view: $view"
        }
        lappend libraries $view
    }
    concat $libraries $::env(ADDITIONAL_LIBS)
}

# ------------------------------------------------------------------------------
# Database, constraints and parasitics
# ------------------------------------------------------------------------------
# OWN_SPEF names extracted parasitics, or is "placement" for a placed database
# without wires. Clocks are propagated only with extracted parasitics, because
# a placed database has no tree and its clock nets are priced as single wires.
proc load_design {corner} {
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
    if {![file exists $::env(OWN_DB)]} {
        error "missing database $::env(OWN_DB)"
    }
    read_db $::env(OWN_DB)
    read_sdc $::env(OWN_SDC)
    source $::env(TIMER_SETTINGS)
    source $::env(SET_RC_TCL)

    if {$::env(OWN_SPEF) eq "placement"} {
        estimate_parasitics -placement
        set ::clock_mode "placement estimates, no clock tree"
    } else {
        if {![file exists $::env(OWN_SPEF)]} {
            error "missing parasitics $::env(OWN_SPEF)"
        }
        read_spef $::env(OWN_SPEF)
        set_propagated_clock [all_clocks]
        set ::clock_mode "propagated, extracted parasitics"
    }
}

proc own_report {name} {
    file join $::env(OWN_DIR) $name
}
