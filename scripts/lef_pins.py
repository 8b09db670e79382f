#!/usr/bin/env python3
"""Print the pin map and supply straps of the block's LEF abstract.

Usage: lef_pins.py LEF

Groups the signal pins by edge and port group, with layer, span of pin
centres and pitch, and gives the TopMetal1 straps of each supply net
(centre of the first, pitch, count and vertical extent). The integration
notes' pin and power tables are written from this output. Exits non-zero
on a pin that lies on no edge or a LEF line that it cannot read.
"""
import re
import sys
from collections import defaultdict


def parse(path):
    pins = {}
    size = None
    name = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and name is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"use": None, "rects": []}
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            if len(words) < 6:
                sys.exit(f"lef_pins: FAIL unreadable RECT on line {number}")
            pins[name]["rects"].append((layer, *map(float, words[1:5])))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if size is None:
        sys.exit("lef_pins: FAIL no SIZE in the macro")
    return size, pins


def group_of(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for prefix in ("cam_l_", "cam_r_", "disp_", "axil_", "scan_in", "scan_out"):
        if base.startswith(prefix):
            return prefix + "*"
    return base


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    (width, height), pins = parse(sys.argv[1])
    groups = defaultdict(list)
    for pin, data in pins.items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        if len(data["rects"]) != 1:
            sys.exit(f"lef_pins: FAIL {pin} has {len(data['rects'])} shapes")
        layer, x1, y1, x2, y2 = data["rects"][0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if y1 <= 0.0:
            edge, where = "south", x
        elif y2 >= height:
            edge, where = "north", x
        elif x1 <= 0.0:
            edge, where = "west", y
        elif x2 >= width:
            edge, where = "east", y
        else:
            sys.exit(f"lef_pins: FAIL {pin} lies on no edge")
        groups[(edge, group_of(pin), layer)].append(where)
    print(f"outline {width:.2f} x {height:.2f} um")
    for (edge, group, layer), places in sorted(groups.items()):
        places.sort()
        steps = sorted({round(b - a, 2) for a, b in zip(places, places[1:])})
        axis = "x" if edge in ("north", "south") else "y"
        print(f"{edge:6} {group:14} {layer:7} {len(places):4} pins  {axis} {places[0]:.2f} to {places[-1]:.2f}"
              f"  pitch {steps[0] if steps else '-'}")
    for net in ("VDD", "VSS"):
        if net not in pins:
            sys.exit(f"lef_pins: FAIL no pin {net}")
        straps = defaultdict(list)
        for layer, x1, y1, x2, y2 in pins[net]["rects"]:
            if layer == "TopMetal1" and y2 - y1 > 1000:
                straps[round((x1 + x2) / 2, 2)].append((x2 - x1, y1, y2))
        centres = sorted(straps)
        if not centres:
            sys.exit(f"lef_pins: FAIL no TopMetal1 strap on {net}")
        steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
        widths = sorted({round(w, 2) for c in centres for w, _, _ in straps[c]})
        extents = defaultdict(list)
        for c in centres:
            for _, y1, y2 in straps[c]:
                extents[(y1, y2)].append(c)
        print(f"{net} {len(centres)} straps {widths} um wide, first centre x {centres[0]:.2f}, pitch {steps}")
        for (y1, y2), cs in sorted(extents.items()):
            print(f"  y {y1:.2f} to {y2:.2f}: {len(cs)} straps, x {cs[0]:.2f} to {cs[-1]:.2f}")


if __name__ == "__main__":
    main()
