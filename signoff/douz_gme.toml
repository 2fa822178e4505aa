# ============================================================================
# douz_gme.toml  Sign-off configuration of the douz_gme block
# ============================================================================
include = "signoff/douz_gme.limits.toml"
design  = "design.json"

# clk_cfg is derived from the same source as clk_core, rising with every
# second clk_core edge
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/syn/douz_gme.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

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
