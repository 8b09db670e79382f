# Pterosaur-SGM engine

`sgm_engine` is a stereo rectification and census semi-global-matching
engine for a drone's stereo vision processor. It takes two 640 x 480
rolling-shutter camera streams, rectifies every row with a quadratic source
track and a per-row pose offset, applies a 7 x 7 census transform, and
computes one disparity a pixel along the left-to-right and top-down paths.
It is hardened flat in IHP SG13G2 at 117.5 MHz (8.51 ns), with 16 SRAM
macros, AXI4-Stream camera and disparity ports and an AXI4-Lite control
port. `DISPARITIES` is 24.

![Routed sgm_engine, run 09](doc/img/sgm_engine_routed.png)

The block is routed, closed by a scripted ECO and has a GDS. It is **not
signed off**: the whole sign-off run of run 09 passed 27 checks and failed
two, slack (one endpoint 4 ps short of setup) and electrical (30 pins over
the slew limit and 3 SRAM outputs over their load), which stand in
`signoff/pending`; with them listed, those two checks read OPEN.

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.
"Sign-off" means `signoff run signoff/sgm_engine.toml` on the closure
database of run 09, with extracted parasitics, unless the row says
otherwise.

| target | required | measured | source |
|---|---|---|---|
| clock | 8.51 ns, setup at the slow corner | -0.004 ns setup slack, 1 of 17,511 endpoints short | sign-off, run 09 |
| hold | 40 ps uncertainty, slow and fast corners | +0.033 ns worst hold slack (fast corner), both modes | sign-off, run 09 |
| max transition | 1.0 ns data, 0.75 ns clocks | 30 data pins over 1.0 ns (worst 1.336 ns); clock pins at most 132.5 ps at the typical corner | sign-off, run 09 |
| hold buffers | at most 10% of cell area | 1.01% (`make own-checks`) | run 09 |
| utilization | 54% | 53.4% of the core less the keep-out (`make own-checks`); 52.4% by sign-off's count | run 09 |
| outline | about 3:2, 350 x 350 um keep-out at the north-east | core 3102.72 x 2071.44 um, keep-out empty and blocked | run 09 |
| static IR drop | 3% per rail | 0.14% (1.67 mV) at 64.5 mW | sign-off, run 09 |
| port budgets and constraints | as the specification's | sdc, constrained, exceptions and clocks pass | sign-off, run 09 |
| DRC, LVS, antennas | none | 0 DRC markers (main and extra rules; density rules not run), LVS clean, no antenna violation | sign-off, run 09 |
| throughput | at most 5 cycles a disparity | 4.0 cycles a disparity | bench run `test=workload` |
| size | about 30,000 cells | 42,256 logic cells, 8,211 flops (45,022 with ABC's buffers) | sign-off, run 09 |
| RTL bench, coverage | all runs pass, 90% | 12 of 12 runs pass on the RTL and both netlists; 99.8% of lines, 97.8% of branches | sign-off, run 09 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 in control | sign-off, run 09 |
| scan | 8 chains, balanced | 8 chains of 1,017 to 1,018 flops; a pattern shifts through every chain (`make own-checks`) | run 09 |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and the committed vectors, runs the sign-off
command's lock, design, bench, coverage and mutant checks on the RTL, takes
the design through global placement with the flow's own gate (unconstrained
endpoints, unmatched constraints, illegal macros, open supply pins), holds
the placed database to the floorplan and scan targets, shows that check
failing on a damaged copy, and runs `signoff run --early` on the placed
database. It also shows each of the project's own sign-off scripts failing
on a damaged copy of that database. It ends with a line `ci: N passed, N failed`
and takes about 15 minutes on 8 cores.

`make signoff` builds the block to GDS, runs the closure ECO, then runs
`signoff run signoff/sgm_engine.toml`, the own checks (`make own-checks`:
scan shift through every chain, four-state reset in Icarus, hold-buffer
share, utilization without the keep-out) and draws the routed layout. Run it
in a clean checkout to rebuild everything from source. It takes about two
and a half hours on 8 cores, most of it in detailed routing, the ECO's
rerouting and the sign-off DRC.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make finish`, `make closure`,
`make closure-finish` (each reruns only when the content of its inputs
changes), `make placed-timing`, `make layout-image`, `make own-checks-fault`,
`make model` (regenerates `tests/cases` from the reference model),
`make bench` and `make mutants`.

Needed tools, as installed on the project's machines: the `signoff` command
(the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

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

Closed: the specification, interface and review table; the RTL, frozen at
run 09; the reference model and the twelve-run testbench; the constraints
by mode; the flow from synthesis through scan, clock trees with SRAM leads,
routing, the closure ECO and the GDS; the own sign-off scripts.

Open, each with its reason:

- Setup misses by 4 ps on one endpoint, 30 pins exceed the slew limit
  (most in the top-down path) and three SRAM outputs of `u_td1` drive more
  than their 64 fF. The closure ECO repairs them, but the router then
  refuses to read back some of its own wires (DRT-1010) and the ECO has to
  route every net again, which moves the repaired slack. The next step is
  to make that routing incremental, and to buffer the SRAM read data at the
  macro edge.
- The clock tree spreads 0.66 ns across the `clk_core` registers at the
  slow corner, because the tree builder does not balance the gated branches
  against the ungated one. Sign-off's clock checks pass.
- The hold-and-transition ECO (60 ps, 0.75 ns) is not started.
- Three mutants survive the bench: the left ingress unit's frame start after
  a skipped frame, the right census ring's memory enable, and the row window
  of the flush steps in the scheduler (possibly equivalent at the ports, not
  proved). Two more, on `test_mode` pins, change no functional output.
- A weakness found while writing the overrun test and not yet tested: a
  start of frame that finds no free ring slot makes that camera drop one
  frame more than the other, and if it also cuts the running frame short,
  that frame is not abandoned. Fixing it needs a new signal from the
  ingress unit to the scheduler.
- The scan-shift check compares every flop with its place in the stitching
  report, but it simulates shift only, with zero cell and wire delays and
  stubbed SRAMs, so it sees neither the shift timing nor capture.
- The cell count is 42,256 against the planned 30,000, mostly in the census
  and cost units, at the smaller accepted disparity range.
- No locked limit was found to misstate the requirements.
