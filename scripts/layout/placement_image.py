#!/usr/bin/env python3
# ==============================================================================
# placement_image.py  Picture of a placed DEF with its spare clusters
# ==============================================================================
"""Draw the cells of a DEF at a fixed scale: logic cells in grey by density,
macros in blue, clock tree cells in green and spare cells in red, with a
yellow frame round each spare cluster. Writes a PNG."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
NOT_DRAWN = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = Path(args.def_file).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("placement_image: no COMPONENTS section")

    width = int(round((die[2] - die[0]) * args.scale))
    height = int(round((die[3] - die[1]) * args.scale))
    logic = numpy.zeros((height, width))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    macros, clock, spares, clusters = [], [], [], defaultdict(list)

    def box(x, y, master, orient):
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0 = int((x - die[0]) * args.scale)
        y1 = height - int((y - die[1]) * args.scale)
        return x0, max(0, y1 - max(1, int(h * args.scale))), max(x0 + 1, int((x + w - die[0]) * args.scale)), y1

    for statement in section.group(1).split(";"):
        match = COMPONENT.match(" ".join(statement.split()))
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if NOT_DRAWN.match(master):
            continue
        x0, y0, x1, y1 = box(int(x) / units, int(y) / units, master, orient)
        if master.startswith("fakeram"):
            macros.append((x0, y0, x1, y1))
        elif name.startswith(args.prefix):
            spares.append((x0, y0, x1, y1))
            clusters[name[len(args.prefix):].split("_")[0]].append((x0, y0, x1, y1))
        elif name.startswith(("clkbuf", "clkload", "clk_")) or master.startswith("ICG"):
            clock.append((x0, y0, x1, y1))
        else:
            logic[y0:y1, x0:x1] += 1.0

    # Grey for logic by local density
    shade = numpy.clip(60 + 140 * logic, 0, 200).astype(numpy.uint8)
    shade[logic == 0] = 0
    image[:, :, 0] = image[:, :, 1] = image[:, :, 2] = shade
    for x0, y0, x1, y1 in macros:
        image[y0:y1, x0:x1] = (40, 70, 150)
        image[y0:y1, [x0, x1 - 1]] = image[[y0, y1 - 1], x0:x1] = (120, 160, 230)
    for x0, y0, x1, y1 in clock:
        image[y0:y1, x0:x1] = (60, 200, 60)
    for x0, y0, x1, y1 in spares:
        image[y0:y1, x0:x1] = (235, 40, 40)
    for cells in clusters.values():
        x0 = max(0, min(c[0] for c in cells) - 2)
        y0 = max(0, min(c[1] for c in cells) - 2)
        x1 = min(width - 1, max(c[2] for c in cells) + 1)
        y1 = min(height - 1, max(c[3] for c in cells) + 1)
        image[y0:y1 + 1, [x0, x1]] = (250, 220, 40)
        image[[y0, y1], x0:x1 + 1] = (250, 220, 40)
    image[[0, height - 1], :] = image[:, [0, width - 1]] = (200, 200, 200)

    write_png(args.output, image)
    print(f"placement_image: {width} x {height} px, {len(macros)} macros, {len(spares)} spare cells in "
          f"{len(clusters)} clusters, {len(clock)} clock tree cells")


if __name__ == "__main__":
    main()
