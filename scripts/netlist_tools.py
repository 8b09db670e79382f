# Netlist and tool helpers for the sign-off scripts

import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/sgm_engine/closure"
FINAL_ODB = RESULTS / "6_final.odb"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
THREADS = os.environ.get("OWN_THREADS", "3")


class CheckError(Exception):
    pass


def say(name, text):
    print(f"{name}: {text}", flush=True)


def finish(name, failure=None):
    if failure:
        print(f"{name} FAIL {failure}", flush=True)
        sys.exit(1)
    print(f"{name} PASS", flush=True)
    sys.exit(0)


def run(name, command, log, timeout, cwd=None):
    """Run a tool with its output in a log, and raise on an error or time-out."""
    say(name, f"running {pathlib.Path(command[0]).name}, log {log}")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{pathlib.Path(command[0]).name} ran over {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]
        for line in tail:
            print(f"    {line}", flush=True)
        raise CheckError(f"{pathlib.Path(command[0]).name} exited with {result.returncode}, see {log}")
    say(name, f"{pathlib.Path(command[0]).name} took {time.monotonic() - start:.2f} s")
    return pathlib.Path(log).read_text(errors="replace")


def write_netlist(name, odb, netlist):
    """Write a flat Verilog netlist of a database with OpenROAD."""
    odb = pathlib.Path(odb)
    if not odb.is_file():
        raise CheckError(f"cannot read {odb}")
    netlist = pathlib.Path(netlist)
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    if netlist.exists():
        netlist.unlink()
    run(name, ["openroad", "-no_init", "-threads", THREADS, "-exit", str(script)],
        netlist.with_suffix(".log"), 600)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise CheckError(f"OpenROAD wrote no netlist from {odb}")
    return netlist
