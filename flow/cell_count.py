#!/usr/bin/env python3
"""Cell count by unit from the synthesis statistics."""

import re
import sys
from collections import defaultdict


def parse(path):
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            header = re.match(r"=== (.+) ===", line)
            if header:
                name = header.group(1).lstrip("\\")
                if name == "design hierarchy":
                    name = None
                    continue
                modules[name] = {"cells": defaultdict(lambda: [0, 0.0]), "children": defaultdict(int)}
                continue
            entry = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
            if name is None or not entry:
                continue
            count, area, item = int(entry.group(1)), entry.group(2), entry.group(3).lstrip("\\")
            if item.startswith(("sg13g2_", "RM_")):
                modules[name]["cells"][item][0] += count
                modules[name]["cells"][item][1] += float(area)
            elif item not in ("wires", "bits", "ports", "cells", "submodules") and not line.strip().endswith("bits"):
                modules[name]["children"][item] += count
    return modules


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py synth_stat.txt")
    modules = parse(sys.argv[1])
    if "sgm_engine" not in modules:
        sys.exit(f"cell_count: no sgm_engine section in {sys.argv[1]}")

    # Count the instances of every module definition from the top down
    instances = defaultdict(int)
    pending = [("sgm_engine", 1)]
    while pending:
        name, count = pending.pop()
        instances[name] += count
        for child, number in modules.get(name, {"children": {}})["children"].items():
            pending.append((child, count * number))

    # Sum local cells by unit, ABC buffers and macros apart
    units = defaultdict(lambda: {"instances": 0, "logic": 0, "area": 0.0, "buffers": 0, "flops": 0, "macros": 0})
    for name, count in instances.items():
        if name not in modules:
            continue
        unit = units[name.split("$")[0]]
        unit["instances"] += count
        for cell, (number, area) in modules[name]["cells"].items():
            if cell.startswith("RM_"):
                unit["macros"] += count * number
            elif cell.startswith("sg13g2_buf_"):
                unit["buffers"] += count * number
            else:
                unit["logic"] += count * number
                unit["area"] += count * area
                if re.match(r"sg13g2_s?dfr", cell):
                    unit["flops"] += count * number

    print("Synthesized cells by unit (local to each unit, ABC buffers apart)")
    print()
    print(f"{'unit':<18}{'instances':>10}{'logic cells':>13}{'flops':>8}{'area um2':>12}{'buffers':>9}{'macros':>8}")
    totals = {"logic": 0, "area": 0.0, "buffers": 0, "flops": 0, "macros": 0}
    for name in sorted(units, key=lambda unit: -units[unit]["logic"]):
        unit = units[name]
        print(f"{name:<18}{unit['instances']:>10}{unit['logic']:>13}{unit['flops']:>8}{unit['area']:>12.0f}{unit['buffers']:>9}{unit['macros']:>8}")
        for key in totals:
            totals[key] += unit[key]
    print(f"{'total':<18}{'':>10}{totals['logic']:>13}{totals['flops']:>8}{totals['area']:>12.0f}{totals['buffers']:>9}{totals['macros']:>8}")


if __name__ == "__main__":
    main()
