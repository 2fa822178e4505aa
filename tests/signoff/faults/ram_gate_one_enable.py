#!/usr/bin/env python3
# deliberate test bug: the nine RAM clock gates take test_mode alone as their test enable
# ============================================================================
# ram_gate_one_enable.py  Fault in the final netlist, in place
# ============================================================================
import re
import sys
from pathlib import Path

PORT = "test_mode"
GATES = 9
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

# SE pin of every RAM gate
gates = [match for match in STATEMENT.finditer(text) if match.group(2).endswith("u_ram_gate.u_icg")]
if len(gates) != GATES:
    sys.exit(f"ram_gate_one_enable: {len(gates)} RAM gates in {netlist}, not {GATES}")
for match in reversed(gates):
    gate = match.group(0)
    fault = re.sub(r"\.SE\([^)]*\)", f".SE({net})", gate)
    if fault == gate or re.search(r"\.SE\(\s*([^)]*?)\s*\)", gate).group(1) == net:
        sys.exit(f"ram_gate_one_enable: the test enable of {match.group(2)} did not change")
    text = text[:match.start()] + fault + text[match.end():]
netlist.write_text(text)
print(f"ram_gate_one_enable: the SE pin of {GATES} RAM gates now takes {net}, from {PORT} alone")
