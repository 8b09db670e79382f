#!/usr/bin/env python3
# Four-state reset check

import argparse
import pathlib
import re
import tempfile
import time

from netlist_tools import FINAL_ODB, KIT, ROOT, CheckError, finish, run, say, write_netlist

NAME = "four-state"


def cell_models(target):
    """Make an Icarus copy of the kit's cell models outside the repository."""
    source = KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    if not source.is_file():
        raise CheckError(f"no cell models at {source}")
    text = source.read_text()

    # Drop the specify blocks, which Icarus rejects ("ifnone" with an edge),
    # and wire the delayed copies of the pins that their timing checks drove.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

    # Give every flop and latch output 100 ps, because with zero delay a flop
    # behind a clock gate or clock buffer sees the new value of its driver.
    text, outputs = re.subn(r"buf \((Q|Q_N), (int_fwire_\w+)\);", r"buf #0.1 (\1, \2);", text)
    if outputs < 10:
        raise CheckError(f"found only {outputs} flop outputs in {source}")
    target.write_text(text)
    say(NAME, f"cell models from {source.name}, {outputs} sequential outputs delayed by 100 ps")
    return target


def main():
    parser = argparse.ArgumentParser(description="X and Z on the control outputs after reset, in Icarus")
    parser.add_argument("--odb", default=str(FINAL_ODB), help="database to write the netlist from")
    parser.add_argument("--netlist", help="Verilog netlist to use in place of the database")
    parser.add_argument("--out", default=str(ROOT / "build/own/four_state"))
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        # Take the netlist
        if options.netlist:
            netlist = pathlib.Path(options.netlist)
            if not netlist.is_file():
                raise CheckError(f"cannot read {netlist}")
            say(NAME, f"gate-level netlist {netlist}")
        else:
            netlist = write_netlist(NAME, options.odb, out / "sgm_engine.v")
            say(NAME, f"gate-level netlist written from {options.odb}")

        # Build and run the testbench
        with tempfile.TemporaryDirectory(prefix="sgm_cells_") as cells:
            models = cell_models(pathlib.Path(cells) / "sg13g2_stdcell.v")
            sram = KIT / "sg13g2_sram/verilog"
            sources = [ROOT / "scripts/four_state_tb.v", models,
                       KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
                       sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                       sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
                       sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                       netlist]
            for source in sources:
                if not pathlib.Path(source).is_file():
                    raise CheckError(f"missing {source}")
            image = out / "four_state.vvp"
            run(NAME, ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(image)]
                + [str(source) for source in sources], out / "iverilog.log", 600)
        log = run(NAME, ["vvp", "-n", str(image)], out / "vvp.log", 600)

        # Read the verdict
        for line in log.splitlines():
            if line.startswith("four-state tb:"):
                print(line, flush=True)
        done = re.search(r"four-state tb: done samples=(\d+) unknown=(\d+)", log)
        if not done:
            raise CheckError("the testbench stopped before its last line")
        samples, unknown = int(done.group(1)), int(done.group(2))
        say(NAME, f"{samples} samples after reset, {unknown} with a control output at X or Z, "
                  f"{time.monotonic() - start:.1f} s")
        if unknown:
            raise CheckError(f"{unknown} of {samples} samples have a control output at X or Z")
    except CheckError as error:
        finish(NAME, str(error))
    finish(NAME)


if __name__ == "__main__":
    main()
