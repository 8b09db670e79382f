#!/usr/bin/env python3
# Mutated RTL copies for the survivor checks

import argparse
import pathlib
import re
import sys

# Each change names the RTL file, the text to find, its replacement and the
# module name the copy takes. The text must occur exactly once, so a change
# in the RTL stops the check instead of mutating the wrong line.
CHANGES = {
    "m29": {
        "source": "rtl/sgm_census.sv",
        "module": "sgm_census_mutant",
        "find": "        sgm_sram_512x64 u_cen_r (\n"
                "            .clk  (clk),\n"
                "            .men  (ring_request && run),\n",
        "replace": "        sgm_sram_512x64 u_cen_r (\n"
                   "            .clk  (clk),\n"
                   "            .men  (!ring_request && run),\n",
    },
    "m29-fault": {
        "source": "rtl/sgm_census.sv",
        "module": "sgm_census_mutant",
        "find": "        sgm_sram_512x64 u_cen_r (\n"
                "            .clk  (clk),\n"
                "            .men  (ring_request && run),\n",
        "replace": "        sgm_sram_512x64 u_cen_r (\n"
                   "            .clk  (clk),\n"
                   "            .men  (ring_request && !run),\n",
    },
    "m90": {
        "source": "rtl/sgm_coord.sv",
        "module": "sgm_coord_mutant",
        "find": "                            if (step_next < act_height) begin\n"
                "                                row_offset <= ",
        "replace": "                            if (1'b1) begin\n"
                   "                                row_offset <= ",
    },
    "m90-fault": {
        "source": "rtl/sgm_coord.sv",
        "module": "sgm_coord_mutant",
        "find": "                            if (step_next < act_height) begin\n"
                "                                row_offset <= ",
        "replace": "                            if (!(step_next < act_height)) begin\n"
                   "                                row_offset <= ",
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    change = CHANGES[args.change]
    source = pathlib.Path(args.root) / change["source"]
    text = source.read_text()

    # Apply the change
    count = text.count(change["find"])
    if count != 1:
        sys.exit(f"mutate: {args.change}: pattern found {count} times in {source}, expected once")
    text = text.replace(change["find"], change["replace"])

    # Rename the module so that both copies elaborate together
    module = re.escape(pathlib.Path(change["source"]).stem)
    text, renamed = re.subn(rf"^module {module}\b", f"module {change['module']}", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"mutate: {args.change}: module header found {renamed} times in {source}, expected once")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"mutate: {args.change}: {source} -> {out}")


if __name__ == "__main__":
    main()
