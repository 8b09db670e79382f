#!/usr/bin/env python3
# Formal checks of the surviving mutants

import argparse
import pathlib
import subprocess
import sys
import time

# name, sby file, task, change applied by mutate.py, outcome that passes,
# wall-time limit in seconds
CHECKS = [
    ("m29", "formal/census.sby", "m29", "m29", "PASS", 1800),
    ("m29-d32", "formal/census.sby", "m29_d32", "m29", "PASS", 1800),
    ("m90", "formal/coord.sby", "m90", "m90", "PASS", 1800),
    ("m90-d32", "formal/coord.sby", "m90_d32", "m90", "PASS", 1800),
]

FAULTS = [
    ("m29-fault", "formal/census.sby", "m29_fault", "m29-fault", "FAIL", 600),
    ("m90-fault", "formal/coord.sby", "m90_fault", "m90-fault", "FAIL", 600),
]

MUTANT_FILES = {
    "m29": "sgm_census_mutant.sv",
    "m29-fault": "sgm_census_mutant.sv",
    "m90": "sgm_coord_mutant.sv",
    "m90-fault": "sgm_coord_mutant.sv",
}


def run_check(out, name, sby, task, change, expect, limit):
    # Generate the mutated copy that the sby script reads
    mutant = out / "rtl" / change / MUTANT_FILES[change]
    subprocess.run([sys.executable, "formal/mutate.py", change, "--out", str(mutant)], check=True)

    # Run the solver under its own wall-time limit, one CPU as inherited
    workdir = out / task
    print(f"formal: {name}: running {sby} task {task}, limit {limit} s", flush=True)
    start = time.monotonic()
    command = ["timeout", "--kill-after=30", str(limit + 60),
               "sby", "-f", "-d", str(workdir), sby, task]
    with open(out / f"{task}.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if " summary: " in line or "DONE" in line or "ERROR" in line:
                print(f"formal: {name}: {line.rstrip()}", flush=True)
        process.wait()
    seconds = time.monotonic() - start

    # Read the outcome that sby recorded
    status_file = workdir / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if process.returncode == 124:
        status = "TIMEOUT"
    passed = status == expect
    verdict = "ok" if passed else "FAILED"
    print(f"formal: {name}: {status} after {seconds:.0f} s, expected {expect}: {verdict}", flush=True)
    return name, status, expect, seconds, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    checks = FAULTS if args.fault else CHECKS
    if args.only:
        checks = [check for check in checks if check[0] in args.only]

    results = [run_check(out, *check) for check in checks]

    # Summarize and fail on anything unexpected
    print("formal: summary", flush=True)
    for name, status, expect, seconds, passed in results:
        print(f"formal:   {name:10s} {status:8s} expected {expect:5s} {seconds:6.0f} s  {'ok' if passed else 'FAILED'}")
    failed = [result for result in results if not result[4]]
    if failed:
        print(f"formal: {len(failed)} of {len(results)} checks did not give the expected outcome")
        sys.exit(1)
    print(f"formal: all {len(results)} checks gave the expected outcome")


if __name__ == "__main__":
    main()
