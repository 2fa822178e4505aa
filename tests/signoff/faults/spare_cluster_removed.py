#!/usr/bin/env python3
# deliberate test bug: the spare cluster nearest the core's centre is taken out
# ============================================================================
# spare_cluster_removed.py  Fault in the final DEF and inventory, in place
# ============================================================================
import re
import sys
from pathlib import Path

PREFIX = "spare_"

layout = Path(sys.argv[1])
inventory = Path(sys.argv[2])
text = layout.read_text()

# Cluster whose flops lie nearest the core's centre
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
centre_x = (int(die.group(1)) + int(die.group(3))) / 2
centre_y = (int(die.group(2)) + int(die.group(4))) / 2
flops = re.findall(rf"^\s*- ({PREFIX}([^_\s]+)_\S+) SDF\S+ .*?\( (\d+) (\d+) \)", text, re.M)
if not flops:
    sys.exit(f"spare_cluster_removed: no spare flops in {layout}")
_, cluster, _, _ = min(flops, key=lambda f: abs(int(f[2]) - centre_x) + abs(int(f[3]) - centre_y))
member = rf"{PREFIX}{re.escape(cluster)}_\S+"

# Components and their pins in the nets
text, removed = re.subn(rf"^\s*- {member} \S+ .*?;\n", "", text, flags=re.M)
text = re.sub(rf"\s*\( {member} \S+ \)", "", text)
layout.write_text(text)

lines = inventory.read_text().splitlines(keepends=True)
kept = [line for line in lines if not re.match(rf"{member}\s", line)]
inventory.write_text("".join(kept))
print(f"spare_cluster_removed: cluster {cluster} taken out, {removed} cells from {layout} and "
      f"{len(lines) - len(kept)} lines from {inventory}")
