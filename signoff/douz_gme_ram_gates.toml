# ============================================================================
# douz_gme_ram_gates.toml  Sign-off configuration of release 1.1 (RAM gates)
# ============================================================================
include = ["signoff/douz_gme.limits.toml", "signoff/douz_gme.bumps.toml"]
name    = "douz_gme_ram_gates"
design  = "eco/design.json"

# clk_cfg is derived from the same source as clk_core, rising with every
# second clk_core edge
related_clocks = [["clk_core", "clk_cfg"]]

# The ECO netlist (release 1.0's netlist with the gates that the ECO stage
# adds, proved against the patched RTL by make eco_netlist_equiv), and the
# ECO's layout on the release 1.0 database. make eco_netlist and make
# eco_final build them.
[files]
synth = "build/eco/netlist/douz_gme.v"
def   = "build/eco/pnr/6_final.def"
gds   = "build/eco/pnr/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------
# Each RAM clock gate takes the place of its RAM's leaf buffer, so the nine
# buffers are removed, and the nine RAMs are clocked through their gates. All
# other logic must be that of release 1.0 but for sizes and buffers.
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "logic"]
except = ["clkbuf_ram_*", "u_field_buf.g_bank*.u_bank.u_ram", "u_weight_ram.u_ram"]
reason = "the RAM clock gates replace the RAM leaf buffers clkbuf_ram_0 to clkbuf_ram_8, and clock the nine RAMs"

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
# one to each RAM model. It checks the root gates as in release 1.0, that
# each RAM is clocked exactly at the edges that access it, and that in test
# mode and in scan shift every RAM is clocked at every edge. It counts for
# coverage and mutants only, since gate-level netlists keep no gate instance.
[[extra_bench]]
top       = "douz_gme_tb"
files     = ["build/eco/src/tb/douz_gme_tb.sv", "build/eco/src/tb/douz_gme_gates.sv"]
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
reason = "each reset pin is sampled by its domain's two-flop synchroniser"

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
# Faults of the ECO's own checks
# ----------------------------------------------------------------------------
# The gate bench must fail on a copy whose RAM gate enable is stuck high.
[[fault]]
name    = "ram_gate_stuck"
build   = "make eco_src && patch -d build/eco/src -p1 --fuzz=0 --batch < eco/faults/ram_gate_stuck.patch"
command = "make eco_gate_bench"
says    = "eco_gate_bench: FAIL"

# Its test mode run must fail on a copy whose RAM gates have their test enable
# tied low.
[[fault]]
name    = "ram_gate_test_low"
build   = "make eco_src && patch -d build/eco/src -p1 --fuzz=0 --batch < eco/faults/ram_gate_test_low.patch"
command = "make eco_gate_bench ECO_GATE_TEST=+test=ram_test_enable"
says    = "eco_gate_bench: FAIL"

# The proof of the ECO netlist against the patched RTL must fail on a copy of
# the netlist in which the first field bank's gate takes the second bank's
# chip enable.
[[fault]]
name    = "ram_gate_enable_swap"
build   = "python3 eco/faults/ram_gate_enable_swap.py build/eco/netlist/douz_gme.v"
command = "make eco_netlist_proof"
says    = "equivalence: FAIL"
needs   = ["build/syn/stages/*"]
