#!/usr/bin/env python3
# deliberate test bug: the first field bank's RAM gate takes the second bank's chip enable
# ============================================================================
# ram_gate_enable_swap.py  Fault in the synthesized netlist, in place
# ============================================================================
import re
import sys
from pathlib import Path

GATE = r"\u_field_buf.g_bank[0].u_bank.u_ram_gate.u_icg"
OTHER_RAM = r"\u_field_buf.g_bank[1].u_bank.u_ram"


def statement(text, name):
    """Start and end of the instance statement of a cell."""
    start = text.find(f" {name} ")
    if start < 0:
        sys.exit(f"ram_gate_enable_swap: no instance {name}")
    return start, text.index(";", start)


netlist = Path(sys.argv[1])
text = netlist.read_text()

start, end = statement(text, OTHER_RAM)
enable = re.search(r"\.ce_in\(([^)]*)\)", text[start:end]).group(1)

start, end = statement(text, GATE)
gate = text[start:end]
fault = re.sub(r"\.ENA\([^)]*\)", f".ENA({enable})", gate)
if fault == gate:
    sys.exit(f"ram_gate_enable_swap: the enable of {GATE} did not change")
netlist.write_text(text[:start] + fault + text[end:])
print(f"ram_gate_enable_swap: {GATE} now takes {enable}, the chip enable of {OTHER_RAM}")
