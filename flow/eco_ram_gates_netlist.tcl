# ============================================================================
# eco_ram_gates_netlist.tcl  RAM clock gates in the release 1.0 netlist
# ============================================================================
# Makes the netlist edit that the ECO stage makes in the routed database, on
# the synthesized netlist of release 1.0, so that the result is the logic of
# the ECO layout before scan, tree and repair. Every cell is found by query:
# the RAMs by their macro class, the root gates by the gate cell of the RTL.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $::env(ECO_NETLIST_START)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]

proc fail {message} {
    puts "eco_ram_gates_netlist: FAIL $message"
    exit 1
}

# Names in the database escape the brackets of generate blocks
proc plain {name} {
    string map {\\ {}} $name
}

# ----------------------------------------------------------------------------
# RAMs and the root gates' test enable
# ----------------------------------------------------------------------------
set rams {}
set root_gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend rams $inst
    } elseif {[$master getName] eq $::env(ECO_ROOT_GATE_CELL)} {
        lappend root_gates $inst
    }
}
if {[llength $rams] != $::env(ECO_RAM_COUNT)} {
    fail "[llength $rams] RAMs, $::env(ECO_RAM_COUNT) expected"
}
if {[llength $root_gates] == 0} {
    fail "no root gate of cell $::env(ECO_ROOT_GATE_CELL)"
}

set test_nets {}
foreach gate $root_gates {
    set net [[$gate findITerm SE] getNet]
    if {$net eq "NULL"} {
        fail "root gate [plain [$gate getName]] has no test enable"
    }
    lappend test_nets [$net getName]
}
set test_nets [lsort -unique $test_nets]
if {[llength $test_nets] != 1} {
    fail "the root gates' test enables come from [llength $test_nets] nets: $test_nets"
}
set test_net [$block findNet [lindex $test_nets 0]]
puts "eco_ram_gates_netlist: [llength $rams] RAMs, test enable [plain [$test_net getName]] of [llength $root_gates] root gates"

set gate_master [$db findMaster $::env(ECO_RAM_GATE_CELL)]
if {$gate_master eq "NULL"} {
    fail "no cell $::env(ECO_RAM_GATE_CELL)"
}

# ----------------------------------------------------------------------------
# A gate in front of each RAM
# ----------------------------------------------------------------------------
# The gate is named as in the patched RTL, the wrapper's u_ram_gate.u_icg
# beside the wrapper's u_ram, and drives the wrapper's ram_clk.
foreach ram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams] {
    set ram_name [$ram getName]
    if {![regexp {^(.*)u_ram$} $ram_name -> wrapper]} {
        fail "RAM [plain $ram_name] is not a wrapper's u_ram"
    }
    set clock_pin [$ram findITerm clk]
    set clock_net [$clock_pin getNet]
    set enable [[$ram findITerm ce_in] getNet]
    if {$clock_net eq "NULL" || $enable eq "NULL"} {
        fail "RAM [plain $ram_name] has no clock or no chip enable"
    }

    set gate_name "${wrapper}u_ram_gate.u_icg"
    set net_name "${wrapper}ram_clk"
    if {[$block findInst $gate_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
        fail "[plain $gate_name] or [plain $net_name] is already in the netlist"
    }
    set gated [odb::dbNet_create $block $net_name]
    set gate [odb::dbInst_create $block $gate_master $gate_name]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $test_net
    [$gate findITerm GCLK] connect $gated
    $clock_pin disconnect
    $clock_pin connect $gated
    puts [format "eco_ram_gates_netlist: %s (%s) clocks %s from %s, enable %s" [plain $gate_name] \
        $::env(ECO_RAM_GATE_CELL) [plain $ram_name] [plain [$clock_net getName]] [plain [$enable getName]]]
}

write_verilog $::env(ECO_NETLIST_OUT)
puts "eco_ram_gates_netlist: [llength $rams] gates written to $::env(ECO_NETLIST_OUT)"
