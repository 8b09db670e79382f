#!/usr/bin/env python3
# Scan shift check

import argparse
import collections
import pathlib
import re
import time

from netlist_tools import FINAL_ODB, KIT, RESULTS, ROOT, THREADS, CheckError, finish, run, say, write_netlist

NAME = "scan-shift"
CHAINS = 8
WINDOW = 512


def read_chains(path):
    """Read each chain's flops in shift order from the stitching report."""
    if not path.is_file():
        raise CheckError(f"cannot read the chain listing {path}")
    chains = collections.defaultdict(dict)
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["chain", "position"]:
        raise CheckError(f"{path} has no chain/position header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit():
            raise CheckError(f"{path} line {number} cannot be read: {line!r}")
        if fields[1] == "lockup":
            say(NAME, f"chain {fields[0]} passes {fields[2]}, a lockup latch that must add no cycle")
            continue
        if not fields[1].isdigit():
            raise CheckError(f"{path} line {number} has position {fields[1]!r}")
        chain, position = int(fields[0]), int(fields[1])
        if position in chains[chain]:
            raise CheckError(f"{path} line {number} repeats position {position} of chain {chain}")
        chains[chain][position] = fields[2]
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    ordered = []
    for chain in range(CHAINS):
        if sorted(chains[chain]) != list(range(len(chains[chain]))):
            raise CheckError(f"{path} skips a position in chain {chain}")
        ordered.append([chains[chain][position] for position in range(len(chains[chain]))])
    return ordered


def verilog_name(name):
    """Spell a database instance name as the netlist does."""
    name = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def write_probes(chains, netlist, out):
    """Write the testbench's probe vectors, one Q pin a listed flop."""
    instances = set(re.findall(r"^\s*sg13g2_\w+\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\(", netlist.read_text(), flags=re.M))
    missing = [name for chain in chains for name in chain if verilog_name(name) not in instances]
    if missing:
        raise CheckError(f"{len(missing)} listed flops are not in the netlist, first {missing[0]}")
    longest = max(len(chain) for chain in chains)
    lines = [f"localparam int LONGEST = {longest};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain)) for chain in chains) + "};",
             "wire [LONGEST-1:0] probe [CHAINS];"]
    for number, chain in enumerate(chains):
        pins = [f"dut.{verilog_name(name)}.Q" for name in reversed(chain)]
        if len(chain) < longest:
            pins.insert(0, f"{longest - len(chain)}'d0")
        lines.append(f"assign probe[{number}] = {{\n    " + ",\n    ".join(pins) + "};")
    path = out / "scan_probes.svh"
    path.write_text("\n".join(lines) + "\n")
    say(NAME, f"{sum(map(len, chains))} flop probes in {path}")
    return path


def cell_models(out):
    """Turn the kit's Liberty cells into Verilog models with Yosys."""
    liberty = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.is_file():
        raise CheckError(f"no Liberty file at {liberty}")
    models = out / "sg13g2_cells.v"
    run(NAME, ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        out / "yosys.log", 300)
    names = re.findall(r"^module (\w+)", models.read_text(), flags=re.M)
    say(NAME, f"{len(names)} cell models from {liberty.name}")
    if "sg13g2_sdfrbpq_1" not in names or "sg13g2_dllrq_1" not in names:
        raise CheckError("the Liberty models lack the scan flop or the lockup latch")
    return models


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain in Verilator")
    parser.add_argument("--odb", default=str(FINAL_ODB), help="database to write the netlist from")
    parser.add_argument("--netlist", help="Verilog netlist to use in place of the database")
    parser.add_argument("--chains", help="chain listing, by default scan_chains.tsv beside the database")
    parser.add_argument("--out", default=str(ROOT / "build/own/scan_shift"))
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        # Read the chain order
        if options.chains:
            listing = pathlib.Path(options.chains)
        elif options.netlist:
            listing = RESULTS / "scan_chains.tsv"
        else:
            listing = pathlib.Path(options.odb).parent / "scan_chains.tsv"
        chains = read_chains(listing)
        expected = [len(chain) for chain in chains]
        say(NAME, f"chain lengths from {listing}: {' '.join(map(str, expected))}")

        # Take the netlist and the models
        if options.netlist:
            netlist = pathlib.Path(options.netlist)
            if not netlist.is_file():
                raise CheckError(f"cannot read {netlist}")
            say(NAME, f"gate-level netlist {netlist}")
        else:
            netlist = write_netlist(NAME, options.odb, out / "sgm_engine.v")
            say(NAME, f"gate-level netlist written from {options.odb}")
        models = cell_models(out)
        write_probes(chains, netlist, out)

        # Build the simulation
        binary = out / "obj" / "Vscan_shift_tb"
        if binary.exists():
            binary.unlink()
        run(NAME, ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "scan_shift_tb",
                   "-Mdir", str(out / "obj"), "-j", THREADS, "--build-jobs", THREADS, f"+incdir+{out}",
                   str(ROOT / "scripts/scan_shift_tb.sv"), str(ROOT / "scripts/scan_shift_cells.v"),
                   str(models), str(netlist)],
            out / "verilator.log", 1800)
        if not binary.is_file():
            raise CheckError("Verilator built no simulation")

        # Shift long enough to see every lag up to twice the longest chain,
        # then load position codes. The second run puts clk_core 1 ns behind
        # clk_ctrl. With zero-delay cells any lag is a hold race where chain 7
        # crosses to clk_core, which only its lockup latch absorbs.
        max_lag = 2 * max(expected) + 16
        cycles = max_lag + WINDOW
        runs = {"same edges": 0, "clk_core 1 ns late": 1000}
        measured = {}
        ordered = {}
        for label, core_lag in runs.items():
            log = run(NAME, [str(binary), f"+cycles={cycles}", f"+max_lag={max_lag}", f"+core_lag_ps={core_lag}"],
                      out / f"simulation_{core_lag}ps.log", 900)
            for line in log.splitlines():
                if line.startswith("scan-shift tb:") and not re.search(r" (matches|order) ", line):
                    print(line, flush=True)
            if "scan-shift tb: done" not in log:
                raise CheckError(f"the testbench stopped before its last line ({label})")
            found = re.findall(r"scan-shift tb: chain (\d+) matches (\d+) lag (-?\d+)", log)
            measured[label] = {int(chain): (int(matches), int(lag)) for chain, matches, lag in found}
            found = re.findall(r"scan-shift tb: chain (\d+) order (\d+) flops probe misses (\d+) first (-?\d+) "
                               r"unload misses (\d+) first (-?\d+)", log)
            ordered[label] = {int(fields[0]): tuple(map(int, fields[1:])) for fields in found}

        # Compare each measured length with the listing
        say(NAME, "chain  listed  " + "  ".join(f"{label:>18}" for label in runs))
        problems = []
        for chain in range(CHAINS):
            shown = []
            for label in runs:
                if chain not in measured[label]:
                    shown.append("no result")
                    problems.append(f"chain {chain} has no result ({label})")
                    continue
                matches, lag = measured[label][chain]
                if matches == 0:
                    shown.append("none")
                    problems.append(f"chain {chain} repeats its input at no delay up to {max_lag} ({label})")
                elif matches > 1:
                    shown.append(f"{matches} delays")
                    problems.append(f"chain {chain} matches {matches} delays ({label})")
                else:
                    shown.append(str(lag))
                    if lag != expected[chain]:
                        problems.append(f"chain {chain} shifts through {lag} flops, not {expected[chain]} ({label})")
            say(NAME, f"{chain:5d}  {expected[chain]:6d}  " + "  ".join(f"{text:>18}" for text in shown))

        # Compare every flop with its listed position, and the unload order
        say(NAME, "misses of each flop against its listed position, and of the unloaded bits")
        say(NAME, "chain  listed  " + "  ".join(f"{label:>18}" for label in runs))
        for chain in range(CHAINS):
            shown = []
            for label in runs:
                if chain not in ordered[label]:
                    shown.append("no result")
                    problems.append(f"chain {chain} has no order result ({label})")
                    continue
                length, probe_misses, first_probe, unload_misses, first_unload = ordered[label][chain]
                shown.append(f"{probe_misses} / {unload_misses}")
                if length != expected[chain]:
                    problems.append(f"chain {chain} was probed at {length} flops, not {expected[chain]} ({label})")
                if probe_misses:
                    problems.append(f"chain {chain} position {first_probe} ({chains[chain][first_probe]}) holds "
                                    f"another position's bits, {probe_misses} probe misses ({label})")
                if unload_misses:
                    problems.append(f"chain {chain} unloads {unload_misses} bits out of order from cycle "
                                    f"{first_unload} ({label})")
            say(NAME, f"{chain:5d}  {expected[chain]:6d}  " + "  ".join(f"{text:>18}" for text in shown))
        say(NAME, f"{cycles} shift cycles a run, lags up to {max_lag} searched, then {max(expected)} cycles "
                  f"for each position code, {time.monotonic() - start:.1f} s")
        if problems:
            raise CheckError("; ".join(problems))
    except CheckError as error:
        finish(NAME, str(error))
    finish(NAME)


if __name__ == "__main__":
    main()
