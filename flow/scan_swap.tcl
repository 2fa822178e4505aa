# ============================================================================
# scan_swap.tcl  Plain flops replaced by their scan twins
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(RESULTS_DIR)/1_2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set scan_en [$block findBTerm scan_en]
set enable_net [$scan_en getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_en connect $enable_net
}

# ----------------------------------------------------------------------------
# Reset synchronisers
# ----------------------------------------------------------------------------
# A synchroniser's first flop samples a reset pin, through inverters or
# buffers at most, and its second flop samples the first. Both keep their
# plain flops and stay off the chains, whatever their names.
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set first_stage {}
foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    if {[[$inst getMaster] isSequential] && $data ne "NULL" && [data_source $data] in $::env(RESET_PORTS)} {
        lappend first_stage $inst
    }
}
set synchronisers $first_stage
foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    if {[[$inst getMaster] isSequential] && $data ne "NULL" && [data_source $data] in $first_stage} {
        lappend synchronisers $inst
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The kit's scan flops have QN only, like the plain DFFHQN and DFFLQN flops
# that synthesis maps to, so the functional pins carry over one to one.
set swapped 0
set kept {}
set no_twin {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavor]} {
        if {![string match ICG* [$master getName]]} {
            lappend no_twin "$plain ([$master getName])"
        }
        continue
    }
    set excluded [expr {$inst in $synchronisers}]
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $plain]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $plain
        continue
    }

    set twin [$db findMaster SDF${edge}x${drive}_${flavor}]
    set scan [odb::dbInst_create $block $twin "${plain}_scan_swap"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
global_connect

puts "scan_swap: $swapped flops swapped, [llength $kept] kept plain"
foreach name $kept {
    puts "scan_swap: unscanned synchroniser $name"
}
foreach name $no_twin {
    puts "scan_swap: no scan twin for $name"
}
if {[llength $no_twin]} {
    error "scan_swap: [llength $no_twin] registers have no scan twin"
}

save_stage 1_3_scan
