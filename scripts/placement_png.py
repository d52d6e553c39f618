#!/usr/bin/env python3
"""Draw a routed netlist's placement as a PNG, one colour a unit."""
import json
import re
import subprocess
import sys

UNITS = [
    ("ingress", "ingress", (230, 80, 60)),
    ("egress", "egress", (60, 120, 230)),
    ("staging", "staging", (160, 100, 40)),
    ("core.pass_one", "parser, pass one", (40, 170, 80)),
    ("core.pass_two", "parser, pass two", (120, 210, 60)),
    ("core.lane[*].histogram", "histogram lanes", (200, 60, 200)),
    ("core.scan", "scan", (240, 200, 0)),
    ("core.lane[*].combiner", "combiner lanes", (0, 190, 190)),
    ("core.merge", "combiner merge", (0, 120, 120)),
    ("core.manager", "batch manager", (90, 90, 90)),
]
OTHER = ("other", (190, 190, 190))
SCALE = 7


def unit_of(name):
    for prefix, label, colour in UNITS:
        pattern = re.escape(prefix).replace(r"\[\*\]", r"\[\d+\]")
        if re.match(pattern, name):
            return label, colour
    return OTHER


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED.json OUT.png")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    top = next(module for module in design["modules"].values()
               if module.get("attributes", {}).get("top"))
    tiles = {}
    counts = {}
    width = height = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        label, colour = unit_of(name)
        counts[label] = counts.get(label, 0) + 1
        tiles.setdefault((x, y), {}).setdefault(colour, 0)
        tiles[(x, y)][colour] += 1
    if not tiles:
        sys.exit("placement_png: no placed cells in " + sys.argv[1])

    pixels = bytearray([255] * (width * SCALE * height * SCALE * 3))
    for (x, y), colours in tiles.items():
        colour = max(colours, key=colours.get)
        for dy in range(1, SCALE):
            row = (y * SCALE + dy) * width * SCALE
            for dx in range(1, SCALE):
                offset = (row + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    ppm = sys.argv[2] + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width * SCALE, height * SCALE))
        handle.write(pixels)

    subprocess.run(["convert", ppm, sys.argv[2]], check=True)
    for _, label, colour in UNITS + [(None,) + OTHER]:
        if label in counts:
            print("placement_png: rgb%s %s, %d cells" % (colour, label, counts[label]))
    print("placement_png: %d tiles, %d cells drawn to %s" % (len(tiles), sum(counts.values()), sys.argv[2]))


if __name__ == "__main__":
    main()
