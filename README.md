# Pterosaur-SGM engine

`sgm_engine` is a stereo rectification and census semi-global-matching
engine for a drone's stereo vision processor. It takes two 640 x 480
rolling-shutter camera streams, rectifies every row with a quadratic source
track and a per-row pose offset, applies a 7 x 7 census transform, and
computes one disparity a pixel along the left-to-right and top-down paths.
It is hardened flat in IHP SG13G2 at 117.5 MHz (8.51 ns), with 16 SRAM
macros, AXI4-Stream camera and disparity ports and an AXI4-Lite control
port. `DISPARITIES` is 24.

![Routed sgm_engine, run 12](doc/img/sgm_engine_routed.png)

The block is routed, closed by a scripted ECO and has a GDS. It is **not
signed off**. The figures below come from run 12 (commits 691dc15 to
729f335), the rebuild with the ring-slot fix in the ingress unit; its whole
sign-off run failed slack (setup), electrical (slew), antenna, routing and
DRC (minimum area) and the die-area goal, and each miss stands in `signoff/pending`. The picture is run
12's closure database, fill left out. The hold-and-transition ECO of the B
stepping has scripts but no finished database, so release 1.0 is not made.

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.
"Sign-off" means `signoff run signoff/sgm_engine.toml` on the closure
database of run 12, with extracted parasitics, unless the row says
otherwise. Run 09 is given where run 12 is worse, for comparison.

| target | required | measured | source |
|---|---|---|---|
| clock | 8.51 ns, setup at the slow corner | -0.199 ns setup slack, 9 of 17,515 endpoints short (run 09: -0.004 ns, 1 endpoint; run 12 before the closure ECO: -0.082 ns, 2 endpoints) | sign-off, run 12 |
| hold | 40 ps uncertainty, slow and fast corners | +0.040 ns worst hold slack, both modes | sign-off, run 12 |
| max transition | 1.0 ns data, 0.75 ns clocks | 31 pins over their limit at the slow corner, worst an SRAM data input of `u_td2` at 1.471 ns against 0.595 ns; 81 pins over 0.75 ns (run 09: 175); no clock-tree pin over 0.75 ns | sign-off and `flow/slew_report.tcl`, run 12 |
| SRAM output load | 64 fF | no pin over | sign-off, run 12 |
| clock tree | balanced, no clock-pin buffers after the tree stage | `clk_core` registers 1% to 99% within 0.25 ns at slow (0.40 as built), branch means within 0.24 ns (0.33 as built); largest register clock-pin slew 0.138 ns | `4_clock_tree.txt`, run 12 |
| hold buffers | at most 10% of cell area | 1.08% (`make own-checks`) | run 12 |
| utilization | 54% | 53.5% of the core less the keep-out (`make own-checks`) | run 12 |
| outline | die at most 6,516,100 um2, 350 x 350 um keep-out at the north-east | die 3123.84 x 2086.56 um (6,518,080 um2), one site wider than the held outline; keep-out empty and blocked | sign-off `goals`, run 12 |
| static IR drop | 3% per rail | 0.14% (1.72 mV) at 64.6 mW | sign-off, run 12 |
| port budgets and constraints | as the specification's | sdc, constrained, exceptions and clocks pass | sign-off, run 12 |
| DRC, LVS, antennas | none | 53,641 DRC markers, nearly all minimum-area ones on Metal2 to Metal4, and 18 width and space markers on Metal2 (run 09: 0); LVS clean; 2 nets over the antenna ratio (253.8 and 248.9 against 200); 9,797 Min_Area markers in sign-off's routing check | sign-off, run 12 |
| throughput | at most 5 cycles a disparity | 4.0 cycles a disparity | bench run `test=workload`, run 12 |
| RTL bench, coverage | all runs pass, 90% | 12 of 12 runs pass on the RTL and both netlists; 99.8% of lines, 97.8% of branches | sign-off, run 12 |
| mutants | as the specification's | 27 of 30, 19 of 20 in control; the survivors are argued in the review table | sign-off, run 12 |
| scan | 8 chains, balanced | 8 chains of 1,018 flops; every flop holds its place in the stitching report (`make own-checks`, with four-state reset in Icarus) | run 12 |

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
and took 12 minutes on 4 cores in its last dry run.

`make signoff` builds the block to GDS with the closure ECO, builds the
B stepping's hold-and-transition ECO on it (`make eco`), runs
`signoff run` on both revisions (`signoff/sgm_engine.toml` and
`signoff/sgm_engine_eco.toml`) side by side, the own checks on both
databases (`make own-checks`: scan shift through every chain with each
flop checked against the stitching report, four-state reset in Icarus,
hold-buffer share, utilization without the keep-out), the ECO's own figures
(`make eco-checks`), the hand-off views (`make views`) and draws the routed
layout. Run it in a clean checkout to rebuild everything from source. The
ECO stage does not finish yet (see below), so `make signoff` stops there.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make finish`, `make closure`,
`make closure-finish` (each reruns only when the content of its inputs
changes), `make views VIEW_VARIANTS=closure`, `make placed-timing`,
`make layout-image`, `make own-checks-fault`, `make eco-checks-fault`,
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
run 09 and changed once since, for the ring-slot fault that the new
`ring_slot` bench case showed (a start of frame that finds no free ring
slot now drops that frame on both cameras once, and a frame that it cuts
short is abandoned); the reference model and the testbench; the
constraints by mode; the flow from synthesis through scan, the clock tree
built whole in its own stage (clock gates among their registers, gated
branches balanced, long clock-pin wires buffered, SRAM leads held to their
goal), SRAM read data buffered at the macro, routing, the closure ECO and
the GDS; the own sign-off scripts, each seen failing on a damaged copy;
the placement gate, which now fails a port without a delay; the hand-off
views of the base revision and the integration notes.

Open, each with its reason:

- Setup misses by 0.199 ns on 9 endpoints, 31 pins exceed their slew limit
  (most SRAM data inputs and long nets of the top-down path), 2 nets break
  the antenna ratio and sign-off finds 9,797 Min_Area markers, all on the
  closure database of run 12 and listed in `signoff/pending`, with the
  53,641 DRC markers that the same rerouting leaves. Routing only
  the nets that an ECO changed leaves them unconnected in the router
  (DRT-0206, run 12's record 11), so the closure ECO routes every signal net
  again, which moves what it repaired. The top-down path's logic is not
  placed next to column C.
- The die of run 12 is one site wider than the outline held at RTL freeze,
  because the ring-slot fix added cells. The outline script now caps the
  core at the held size; no run has been made with it yet.
- The hold-and-transition ECO (`eco/`, `make eco`, its sign-off
  configuration and figure checks) is written, but its routing stops on the
  same router fault, so there is no B-stepping database, no sign-off of it
  and no release 1.0.
- The `clk_core` registers still spread 0.62 ns from least to greatest at
  the slow corner: the latest, in the north-west corner farthest from the
  root, are beyond the reach of delay buffers.
- Three mutants survive: the right census ring's memory enable and the
  flush steps' row window (argued equivalent at the ports in the review
  table), and a `test_mode` mutant whose equivalence rests on a stall
  phase measured only in `test=stalls`. One more `test_mode` mutant can't
  be seen at any port. No formal proof was run.
- The scan-shift check simulates shift only, with zero cell and wire delays
  and stubbed SRAMs, so it sees neither the shift timing nor capture.
- The cell count is 42,256 against the planned 30,000, mostly in the census
  and cost units, at the smaller accepted disparity range.
- No locked limit was found to misstate the requirements.
