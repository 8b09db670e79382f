#!/usr/bin/env python3
# Damaged netlists for the sign-off scripts

import argparse
import pathlib
import re
import sys

from netlist_tools import CheckError, write_netlist

NAME = "own-faults"
NET = r"(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?|1'b[01])"


def verilog_name(name):
    """Turn a database instance name into its Verilog spelling."""
    name = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def instance_span(text, name):
    header = re.search(r"\n\s*sg13g2_\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if not header:
        raise CheckError(f"instance {name} is not in the netlist")
    end = text.index(");", header.end())
    return header.end(), end


def skip_flop(text, listing, chain, position):
    """Feed a flop's scan input from the flop two places up, so the chain loses one flop."""
    names = {}
    for line in listing.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] == str(chain) and fields[1].isdigit():
            names[int(fields[1])] = fields[2]
    if position - 1 not in names or position not in names:
        raise CheckError(f"chain {chain} has no positions {position - 1} and {position}")

    # Take the scan input net of the flop ahead
    begin, end = instance_span(text, names[position - 1])
    ahead = re.search(r"\.SCD\(\s*" + NET + r"\s*\)", text[begin:end])
    if not ahead:
        raise CheckError(f"no SCD pin on {names[position - 1]}")

    # Give it to the flop behind
    begin, end = instance_span(text, names[position])
    pin = re.search(r"\.SCD\(\s*" + NET + r"\s*\)", text[begin:end])
    if not pin:
        raise CheckError(f"no SCD pin on {names[position]}")
    print(f"{NAME}: chain {chain} position {position} ({names[position]}) now takes "
          f"{ahead.group(1).strip()} in place of {pin.group(1).strip()}")
    return text[:begin + pin.start()] + f".SCD({ahead.group(1)})" + text[begin + pin.end():]


def bypass_lockup(text, listing):
    """Feed the first clk_core flop of the crossing chain straight from the last clk_ctrl flop."""
    latches = [line.split("\t")[2] for line in listing.read_text().splitlines()[1:]
               if line.split("\t")[1:2] == ["lockup"]]
    if len(latches) != 1:
        raise CheckError(f"{listing} lists {len(latches)} lockup latches, not 1")
    begin, end = instance_span(text, latches[0])
    data = re.search(r"\.D\(\s*" + NET + r"\s*\)", text[begin:end])
    output = re.search(r"\.Q\(\s*" + NET + r"\s*\)", text[begin:end])
    if not data or not output:
        raise CheckError(f"no D or Q pin on {latches[0]}")
    text, count = re.subn(r"\.SCD\(\s*" + re.escape(output.group(1)) + r"\s*\)",
                          lambda match: f".SCD({data.group(1)})", text)
    if count != 1:
        raise CheckError(f"{latches[0]} drives {count} scan inputs, not 1")
    print(f"{NAME}: {latches[0]} bypassed, its load now takes {data.group(1).strip()}")
    return text


def swap_flops(listing, chain, position):
    """Swap two neighbouring flops of a chain in the listing, which leaves every length as it was."""
    if not listing.is_file():
        raise CheckError(f"cannot read {listing}")
    lines = listing.read_text().splitlines(keepends=True)
    rows = {}
    for number, line in enumerate(lines[1:], start=1):
        fields = line.split("\t")
        if fields[0] == str(chain) and fields[1] in (str(position), str(position + 1)):
            rows[int(fields[1])] = (number, fields)
    if sorted(rows) != [position, position + 1]:
        raise CheckError(f"chain {chain} has no positions {position} and {position + 1} in {listing}")
    (first, ahead), (second, behind) = rows[position], rows[position + 1]
    ahead[2], behind[2] = behind[2], ahead[2]
    lines[first], lines[second] = "\t".join(ahead), "\t".join(behind)
    print(f"{NAME}: chain {chain} lists {ahead[2]} at position {position} and {behind[2]} at {position + 1}")
    return "".join(lines)


def cut_reset(text, port):
    """Tie every load of a reset port high, so that the reset never reaches the logic."""
    text, count = re.subn(r"(\.\w+\(\s*)" + re.escape(port) + r"(\s*\))", r"\g<1>1'b1\2", text)
    if count == 0:
        raise CheckError(f"nothing in the netlist is driven by {port}")
    print(f"{NAME}: {count} pins taken off {port} and tied high")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a damaged netlist or chain listing")
    parser.add_argument("kind", choices=["scan-skip", "lockup-bypass", "reset-cut", "scan-order"])
    parser.add_argument("--odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="chain listing, by default scan_chains.tsv beside the database")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=10)
    parser.add_argument("--port", default="rst_ctrl_n")
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    try:
        if not options.odb and not (options.kind == "scan-order" and options.chains):
            raise CheckError("no --odb, which only scan-order with --chains can do without")
        listing = pathlib.Path(options.chains or pathlib.Path(options.odb).parent / "scan_chains.tsv")
        if options.kind == "scan-order":
            out.write_text(swap_flops(listing, options.chain, options.position))
            print(f"{NAME}: wrote {out}")
            return
        netlist = write_netlist(NAME, options.odb, out.with_name(out.stem + "_intact.v"))
        text = netlist.read_text()
        if options.kind == "scan-skip":
            text = skip_flop(text, listing, options.chain, options.position)
        elif options.kind == "lockup-bypass":
            text = bypass_lockup(text, listing)
        else:
            text = cut_reset(text, options.port)
        out.write_text(text)
    except CheckError as error:
        print(f"{NAME}: cannot write the damaged copy: {error}")
        sys.exit(1)
    print(f"{NAME}: wrote {out}")


if __name__ == "__main__":
    main()
