# Pterosaur-SGM engine

`sgm_engine` is a stereo rectification and census semi-global-matching
engine for a drone's stereo vision processor. It takes two 640 x 480
rolling-shutter camera streams, rectifies every row with a quadratic source
track and a per-row pose offset, applies a 7 x 7 census transform, and
computes one disparity a pixel along the left-to-right and top-down paths.
It is hardened flat in IHP SG13G2 at 117.5 MHz (8.51 ns), with 16 SRAM
macros, AXI4-Stream camera and disparity ports and an AXI4-Lite control
port. `DISPARITIES` is 24.

![Routed sgm_engine, run 13](doc/img/sgm_engine_routed.png)

The base revision is **signed off**: `signoff run signoff/sgm_engine.toml`
gave `SIGNOFF PASS sgm_engine: 29 passed` on the closure database of
run 13, and the own checks pass on the same database. Run 13 was built from
a clean clone, with the flow of commit a7e9bda through the final stage and
the closure ECO of commit c6a1c27. The picture is that database, fill left
out. The hold-and-transition ECO of the B stepping is not signed off yet,
so release 1.0 is not made (see "Closed and open").

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.
"Sign-off" means `signoff run signoff/sgm_engine.toml` on the closure
database of run 13, with extracted parasitics, unless the row says
otherwise.

| target | required | measured | source |
|---|---|---|---|
| clock | 8.51 ns, setup at the slow corner | +0.031 ns setup slack, no endpoint short, both modes | sign-off, run 13 |
| hold | 40 ps uncertainty, slow and fast corners | +0.039 ns worst hold slack, both modes | sign-off, run 13 |
| max transition | 1.0 ns data, 0.75 ns clocks, SRAM pins at their own limits | no pin over, worst 0.929 ns; 63 pins over 0.75 ns (301 before the closure ECO); no clock-tree pin over 0.75 ns | sign-off and `flow/slew_report.tcl`, run 13 |
| SRAM output load | 64 fF | no pin over, worst 43.2 fF | sign-off, run 13 |
| clock tree | balanced, no clock-pin buffers after the tree stage | `clk_core` registers 1% to 99% within 0.27 ns at slow, branch means within 0.20 ns, least to greatest 0.58 ns; largest register clock-pin slew 0.106 ns | `4_clock_tree.txt`, run 13 |
| port skew | 0.5 ns at the port registers | 0.285 ns (`clk_core`, slow) | sign-off, run 13 |
| hold buffers | at most 10% of cell area | 1.14% (`make own-checks`) | run 13 |
| utilization | 54% | 53.6% of the core less the keep-out (`make own-checks`) | run 13 |
| outline | die at most 6,516,100 um2, 350 x 350 um keep-out at the north-east | die 3122.88 x 2086.56 um (6,516,064 um2); keep-out empty and blocked | sign-off `goals`, run 13 |
| static IR drop | 3% per rail | 0.18% on VSS, 0.15% on VDD, at 66.2 mW | sign-off, run 13 |
| port budgets and constraints | as the specification's | sdc, constrained, exceptions and clocks pass | sign-off, run 13 |
| DRC, LVS, antennas | none | 0 DRC markers from the kit's deck, LVS clean, no net over an antenna rule, no routing rule broken | sign-off, run 13 |
| throughput | at most 5 cycles a disparity | 4.0 cycles a disparity | bench run `test=workload`, run 13 |
| RTL bench, coverage | all runs pass, 90% | 12 of 12 runs pass on the RTL and both netlists; 99.8% of lines, 97.8% of branches | sign-off, run 13 |
| mutants | as the specification's | 27 of 30, 19 of 20 in control; the survivors are argued in the review table | sign-off, run 13 |
| scan | 8 chains, balanced | 8 chains; every flop holds its place in the stitching report (`make own-checks`, with four-state reset in Icarus) | run 13 |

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
whole chain has not yet been run as one `make signoff` from a clean
checkout; run 13 ran its stages one after another (see its record).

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
run 09 and changed once since, for the ring-slot fault that the
`ring_slot` bench case showed; the reference model and the testbench; the
constraints by mode; the flow from synthesis through scan, the clock tree
built whole in its own stage, SRAM read data buffered at the macro,
routing, the closure ECO and the GDS; sign-off of the base revision
(run 13), with no row left in `signoff/pending`; the own sign-off scripts,
each seen failing on a damaged copy; the placement gate, which fails a
port without a delay; the hand-off views of the base revision.

The closure ECO now extracts in a session of its own (extraction had
dropped the router's min-area patches, which gave run 12's 53,641 DRC
markers) and routes only the nets that it touched, in two passes (record
13). The same routing serves the B-stepping ECO.

Open, each with its reason:

- The hold-and-transition ECO of the B stepping (`eco/`, `make eco`) runs
  and routes only what it touched, and keeps setup (+0.037 ns) and hold
  at 60 ps (+0.011 ns at the fast corner), adding 300 cells (0.47%). Three
  tries left 70, 42 and 21 pins over the 0.75 ns transition limit, all in
  `u_path_td`, on loads far along nets that repair judges by their
  shortest tree; that miss stands in `signoff/pending`. The third try also
  stopped in its final report on a cell put back with the wrong
  orientation. With that fixed, a partial sign-off of the B database
  passed frozen, equiv, slack, antenna, routing and clocks and failed
  electrical on those pins; DRC, LVS, the bench and IR were not run on
  it. The B revision is not signed off, its views are not written, and
  release 1.0 is not made (`doc/eco.rst`, record 13).
- `make signoff` has not been run whole from a clean checkout.
- The integration notes still give run 09's clock and supply figures.
- The `clk_core` registers spread 0.58 ns from least to greatest at the
  slow corner: the latest, in the north-west corner farthest from the
  root, are beyond the reach of delay buffers. Port skew passes.
- Three mutants survive: the right census ring's memory enable and the
  flush steps' row window (argued equivalent at the ports in the review
  table), and a `test_mode` mutant whose equivalence rests on a stall
  phase measured only in `test=stalls`. One more `test_mode` mutant can't
  be seen at any port. No formal proof was run.
- Sign-off's equivalence check rests 32 of 29,034 compare points on
  20,000 random cycles rather than a proof (`u_resample_l.rect[*]`), as
  its own note says.
- The scan-shift check simulates shift only, with zero cell and wire delays
  and stubbed SRAMs, so it sees neither the shift timing nor capture.
- The cell count is 42,256 against the planned 30,000, mostly in the census
  and cost units, at the smaller accepted disparity range.
- The top-down path's logic is not placed next to column C; its long nets
  are buffered by the closure ECO instead.
- No locked limit was found to misstate the requirements.
