#!/usr/bin/env python3
# deliberate test bug: the solver's root clock gate takes scan_en alone as its test enable
# ============================================================================
# root_gate_scan_only.py  Fault in the final netlist, in place
# ============================================================================
import re
import sys
from pathlib import Path

PORT = "scan_en"
GATE = "u_gate_solver.u_icg"
STATEMENT = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\(([^;]*)\);", re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

netlist = Path(sys.argv[1])
text = netlist.read_text()

# Net of the port, after its input buffer if it has one
net = PORT
loads = [(cell, dict(PIN.findall(pins))) for cell, _, pins in STATEMENT.findall(text)
         if re.search(rf"\.\w+\(\s*{PORT}\s*\)", pins)]
if len(loads) == 1 and loads[0][0].startswith("BUF"):
    net = loads[0][1]["Y"]

# SE pin of the solver's gate
gates = [match for match in STATEMENT.finditer(text) if match.group(2).lstrip("\\") == GATE]
if len(gates) != 1:
    sys.exit(f"root_gate_scan_only: {len(gates)} instances of {GATE} in {netlist}, not 1")
match = gates[0]
gate = match.group(0)
fault = re.sub(r"\.SE\([^)]*\)", f".SE({net})", gate)
if fault == gate or re.search(r"\.SE\(\s*([^)]*?)\s*\)", gate).group(1) == net:
    sys.exit(f"root_gate_scan_only: the test enable of {GATE} did not change")
netlist.write_text(text[:match.start()] + fault + text[match.end():])
print(f"root_gate_scan_only: the SE pin of {GATE} now takes {net}, from {PORT} alone")
