# ============================================================================
# douz_gme.toml  Sign-off configuration of the douz_gme block
# ============================================================================
include = ["signoff/douz_gme.limits.toml", "signoff/douz_gme.bumps.toml"]
name    = "douz_gme-$variant"
design  = "design.json"

# clk_cfg is derived from the same source as clk_core, rising with every
# second clk_core edge
related_clocks = [["clk_core", "clk_cfg"]]

# The layout stage under judgement; -D variant=placed -D stage=2_place judges
# the placed database before the register copies.
[vars]
variant = "routed"
stage  = "6_final"
layout = "build/pnr"
netlist = "build/syn"

[files]
synth = "$netlist/douz_gme.v"
def   = "$layout/$stage.def"
gds   = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# The locked budgets give each interface's delays; drivers and loads are the
# specification's, and the scan ports get their own budget.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The kit's models OR each write into the old word, so the project's own
# overwrite models stand in for every simulation.
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# Beat bits above the block type, the upper register half and its strobes
# carry nothing that the block defines, so they are read by no register.
[[allow]]
what   = "unread_input"
names  = [
          "vec_tdata[42]", "vec_tdata[43]", "vec_tdata[44]", "vec_tdata[45]", "vec_tdata[46]",
          "vec_tdata[47]", "vec_tdata[48]", "vec_tdata[49]", "vec_tdata[50]", "vec_tdata[51]",
          "vec_tdata[52]", "vec_tdata[53]", "vec_tdata[54]", "vec_tdata[55]", "vec_tdata[56]",
          "vec_tdata[57]", "vec_tdata[58]", "vec_tdata[59]", "vec_tdata[60]", "vec_tdata[61]",
          "vec_tdata[62]", "vec_tdata[63]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]",
          "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]",
          "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[2]", "cfg_wstrb[3]",
]
reason = "reserved bits of the vector beat and of the 32-bit register write, with no function in the specification"

# ----------------------------------------------------------------------------
# Gate bench
# ----------------------------------------------------------------------------
# The design's bench again, with a monitor bound to every clock gate cell and
# one to each RAM model. It checks that each root gate opens and closes as
# specified, that each RAM is clocked exactly at the edges that access it, and
# that in test mode and in scan shift every RAM is clocked at every edge. It
# counts for coverage and mutants only, since gate-level netlists keep no gate
# instance.
[[extra_bench]]
top       = "douz_gme_tb"
files     = ["tb/douz_gme_tb.sv", "tb/douz_gme_gates.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload", "+test=back_to_back +seed=3", "+test=solver", "+test=reset_core",
             "+test=backpressure +seed=7", "+test=ram_test_enable"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset pin is sampled by two two-flop synchronisers of its domain, one for the logic and one for the port masks; each handshake output is masked by both, so their order does not matter"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in test mode the tester drives the internal reset straight from the pin"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Full load is the first six-pass fit's first pass, as the workload marks it.
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# Each own check of make signoff must fail on a broken input. The power
# check's fault is left out here because one run of it simulates the workload
# on the netlist for about 16 minutes. It was seen to fail by hand, with its
# limit cut (run r08).
[[fault]]
name    = "stage_limit"
patch   = "tests/signoff/faults/stage_limit.patch"
command = "make own_stage_balance THREADS=3"
says    = "stage_balance: FAIL"
needs   = ["build/pnr/6_final.odb", "build/pnr/6_final.v"]

[[fault]]
name    = "clock_sdc"
patch   = "tests/signoff/faults/clock_sdc.patch"
command = "make own_clock_report THREADS=3"
says    = "clock_report: FAIL"
needs   = ["build/pnr/6_final.odb", "build/pnr/6_final.v"]

[[fault]]
name    = "slvt_netlist"
build   = "make own_fault_inputs && cp build/own/faults/netlist_slvt.v build/pnr/6_final.v"
command = "make own_slvt_share"
says    = "slvt_share: FAIL"
needs   = ["build/pnr/6_final.odb", "build/pnr/6_final.v", "build/pnr/scan_chains.txt"]

[[fault]]
name    = "short_chain"
build   = "make own_fault_inputs && cp build/own/faults/scan_chains.txt build/pnr/scan_chains.txt"
command = "make own_scan_shift THREADS=3"
says    = "scan_shift: FAIL"
needs   = ["build/pnr/6_final.odb", "build/pnr/6_final.v", "build/pnr/scan_chains.txt"]

[[fault]]
name    = "reset_short"
patch   = "tests/signoff/faults/reset_short.patch"
command = "make own_reset_x THREADS=3"
says    = "reset_x: FAIL"
needs   = ["build/pnr/6_final.odb", "build/pnr/6_final.v"]

[[fault]]
name    = "latency_expected"
patch   = "tests/signoff/faults/latency_expected.patch"
command = "make own_latency THREADS=3"
says    = "latency: FAIL"
needs   = ["build/pnr/6_final.odb", "build/pnr/6_final.v"]

# The RAM clock check must fail on a copy of the final netlist whose RAM gates
# take test_mode alone as their test enable, in its run with scan_en alone.
[[fault]]
name    = "ram_gate_one_enable"
build   = "python3 tests/signoff/faults/ram_gate_one_enable.py build/pnr/6_final.v"
command = "make own_ram_clocks THREADS=3"
says    = "ram_clocks: FAIL 1 of 2 runs"
needs   = ["build/pnr/6_final.odb", "build/pnr/6_final.v"]

# The same check counts every register clock pin too, and must fail in its
# capture run on a copy whose solver root gate takes scan_en alone as its test
# enable.
[[fault]]
name    = "root_gate_scan_only"
build   = "python3 tests/signoff/faults/root_gate_scan_only.py build/pnr/6_final.v"
command = "make own_ram_clocks THREADS=3"
says    = "ram_clocks: FAIL 1 of 2 runs (capture)"
needs   = ["build/pnr/6_final.odb", "build/pnr/6_final.v"]

# The spare check must fail on a copy of the final layout and its inventory
# with the spare cluster nearest the core's centre taken out.
[[fault]]
name    = "spare_cluster_removed"
build   = "python3 tests/signoff/faults/spare_cluster_removed.py build/pnr/6_final.def build/pnr/reports/spare_inventory.txt"
command = "make own_spare_reserve"
says    = "spare_reserve: FAIL a site lies"
needs   = ["build/pnr/6_final.def", "build/pnr/reports/spare_inventory.txt"]

# The gate bench must fail on a copy whose RAM gate enables are stuck high,
# and its test mode run on a copy whose RAM gates have their test enable tied
# low.
[[fault]]
name    = "reset_mask_port_only"
patch   = "tests/signoff/faults/reset_mask_port_only.patch"
command = "make reset_bench"
says    = "reset bench: FAIL"

[[fault]]
name    = "ram_gate_stuck"
patch   = "tests/signoff/faults/ram_gate_stuck.patch"
command = "make gate_bench"
says    = "gate_bench: FAIL"

[[fault]]
name    = "ram_gate_test_low"
patch   = "tests/signoff/faults/ram_gate_test_low.patch"
command = "make gate_bench GATE_TEST=+test=ram_test_enable"
says    = "gate_bench: FAIL"

# The proof of the synthesized netlist against the RTL must fail on a copy in
# which the first field bank's gate takes the second bank's chip enable.
[[fault]]
name    = "ram_gate_enable_swap"
build   = "python3 tests/signoff/faults/ram_gate_enable_swap.py build/syn/douz_gme.v"
command = "make equiv_proof"
says    = "equivalence: FAIL"
needs   = ["build/syn/douz_gme.v", "build/syn/stages/*"]
