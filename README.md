# Pterosaur-SGM engine

`sgm_engine` is a stereo rectification and census semi-global-matching
engine for a drone's stereo vision processor. It takes two 640 x 480
rolling-shutter camera streams, rectifies every row with a quadratic source
track and a per-row pose offset, applies a 7 x 7 census transform, and
computes one disparity a pixel along the left-to-right and top-down paths.
It is hardened flat in IHP SG13G2 at 117.5 MHz (8.51 ns), with 16 SRAM
macros, AXI4-Stream camera and disparity ports and an AXI4-Lite control
port. `DISPARITIES` is 24.

![Placed sgm_engine, run 05](doc/img/sgm_engine_placed.png)

The layout has reached detailed placement. It is **not signed off**: the
clock tree, routing, GDS and the full sign-off run are still to come.

## Targets and results

Each figure names the run or commit that gave it; the run records are in
`runs/`.

| target | required | measured | source |
|---|---|---|---|
| clock | 8.51 ns, setup at the slow corner | +0.234 ns setup slack after placement, ideal clocks | run 05 (commit d24e945) |
| throughput | at most 5 cycles a disparity | 4.0 cycles a disparity | bench run `test=workload` |
| size | about 30,000 cells | 42,157 logic cells, 8,211 flops | run 05 synthesis |
| utilization | 54% | 51.9% after placement; outline sized for 54% after tree and repair | run 05 |
| outline | about 3:2, 350 x 350 um keep-out at the north-east | core 3102.7 x 2071.4 um (1.50), keep-out empty and blocked | run 05 |
| hold uncertainty | 40 ps base, 60 ps after ECO | not repaired yet (-0.664 ns with ideal clocks) | run 05 |
| max transition | 1.0 ns data, 0.75 ns clocks | not measured yet | |
| static IR drop | 3% per rail | not analysed yet | |
| hold buffers | at most 10% of cell area | no hold repair yet | |
| port budgets and constraints | as the specification's | `signoff --early`: sdc, constrained and exceptions pass | run 05 |
| RTL bench, coverage | all runs pass, 90% | 12 of 12 runs pass (26 s); coverage passes | sign-off run of the bench in this commit, run 06 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 in control | sign-off run of the bench in this commit, run 06 |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and the committed vectors, runs the sign-off
command's lock, design, bench, coverage and mutant checks on the RTL, takes
the design through global placement with the flow's own gate (unconstrained
endpoints, unmatched constraints, illegal macros, open supply pins), holds
the placed database to the floorplan and scan targets, shows that check
failing on a damaged copy, and runs `signoff run --early` on the placed
database. It ends with a line `ci: N passed, N failed` and takes about 35
minutes on 8 cores.

Other targets: `make synth`, `make floorplan`, `make place` (each reruns only
when the content of its inputs changes), `make placed-timing`,
`make layout-image`, `make model` (regenerates `tests/cases` from the
reference model), `make bench` and `make mutants`.

Needed tools, as installed on the project's machines: the `signoff` command
(the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and its vectors (generated) |
| `model/` | bit-exact reference model and vector generator |
| `constraints/` | SDC by mode (`func`, `shift`) and for implementation |
| `flow/`, `scripts/` | ORFS configuration, hooks and checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |

## Closed and open

Closed: the specification, interface and review table; the RTL of every
unit at full size; the reference model and the twelve-run testbench, which
passes on the RTL; the constraints by mode; the flow through detailed
placement with the designed floorplan, power grid and eight scan chains,
meeting setup at the slow corner before the clock tree.

Open, each with its reason:

- Three mutants still survive the bench and need better tests: the left
  ingress unit's frame start after a skipped frame, the right census ring's
  memory enable, and the row window of the flush steps in the scheduler
  (possibly equivalent at the ports, not proved). Two more, on `test_mode`
  pins, change no functional output.
- A weakness found by reading the RTL and not yet tested: if both cameras
  overrun in the same cycle, one in the frame being processed and one in
  the next, the engine can miss the abandonment and pair the wrong frames.
- The cell count is 42,157 against the planned 30,000, mostly in the census
  and cost units, at the smaller accepted disparity range.
- Clock trees, hold repair, routing, GDS, the full sign-off run in both
  modes, IR drop, the own scan-shift and four-state scripts, and the
  hold-and-transition ECO are not done.
- The power grid's strap sizes rest on a hand estimate of 120 mW written in
  `flow/pdn.tcl`; no drop analysis has been run.
