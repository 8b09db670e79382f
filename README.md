# Pterosaur-SGM engine

`sgm_engine` is a stereo rectification and census semi-global-matching
engine for a drone's stereo vision processor. It takes two 640 x 480
rolling-shutter camera streams, rectifies every row with a quadratic source
track and a per-row pose offset, applies a 7 x 7 census transform, and
computes one disparity a pixel along the left-to-right and top-down paths.
It is hardened flat in IHP SG13G2 at 117.5 MHz (8.51 ns), with 16 SRAM
macros, AXI4-Stream camera and disparity ports and an AXI4-Lite control
port. `DISPARITIES` is 24. A 125 MHz speed grade (8.0 ns) of the same RTL
and outline is built in the flow variant `g125`; it is not signed off by a
release run yet (see release 1.1 below).

![Routed sgm_engine, run 15](doc/img/sgm_engine_routed.png)

Release 1.0 is commit d3080a3. Its README called it tagged `v1.0`, but
the landed repository has no tag. Both 117.5 MHz revisions are signed off
in run 15, the release run (record 15):

- The base revision (A stepping): `SIGNOFF PASS sgm_engine: 29 passed`,
  from `make signoff` at commit 931a8cd.
- The hold-and-transition ECO (B stepping): `SIGNOFF PASS
  sgm_engine_eco: 30 passed` from `signoff run signoff/sgm_engine_eco.toml --record`
  at commit 80f1181, on the B database that `make signoff` built at
  931a8cd. Inside that `make signoff`, the B sign-off had failed only on
  four rows of `signoff/pending` left from run 14, which had nothing under
  them any more; 80f1181 removed them and changed nothing else.

A clean clone of commit efa4978 built the base through
`make closure-finish`, was pulled to 931a8cd (which changed only the ECO,
its document and `signoff/pending`), and `make signoff` there kept the base
stages by their content hash and built the rest. The 117.5 MHz figures
below come from that run. The picture is the base revision's closure
database, fill left out, the same in runs 13 to 15. Run 15's three
databases have the MD5s that `make signoff` now checks
(`runs/release-1.0.md5`).

Release 1.1 is commit 84e7d2e. Its release run, run 26 (record 22), was
`make signoff` from a clean clone, started early in a session, and took
3 h 09 min. It did not pass whole:

- The base revision (A stepping) was rebuilt with release 1.0's MD5s and
  gave `SIGNOFF PASS sgm_engine: 29 passed`, own checks 4 of 4 and its 11
  views.
- The B stepping's ECO did not repeat: its first legalization placed one
  resized cell (`place23727`) that release 1.0's run had refused, so the
  ECO added 433 cells instead of 428 and `eco/6_final.odb` failed the MD5
  check. `make signoff` then skipped the B sign-off and failed. The B
  stepping ships as release 1.0 built and signed it off (run 15).
- The 125 MHz grade gave `SIGNOFF OPEN sgm_engine_125 (not signed off): 27
  passed; open: slack, electrical`, run 23's database again: setup
  -0.001 ns on one endpoint and 8 pins over 0.75 ns, under the pending rows
  of that commit. Own checks 4 of 4, 11 views.

Commit c751719, after the release commit, adds a last step to the grade's
closure that puts repeaters along the way round the SRAMs and takes one
SRAM read buffer off the failing path (record 21). Run 27 ran it by hand
on run 23's second-pass database, which run 26's grade closure rebuilt
with the same MD5, and finished it with the flow's steps: setup +0.083 ns, hold +0.036 ns
with 60 ps, no pin over its transition limit, and `signoff run
signoff/sgm_engine_125.toml` on that database gave `SIGNOFF PASS
sgm_engine_125: 30 passed`, with the own checks 4 of 4. The database was
made by hand, and the step has not yet run inside `make signoff`, so the
grade is not released as signed off. The last column
below gives run 27, with run 26 where they differ.

![125 MHz grade placed, runs 19 and 21, cells by unit](doc/img/g125_placed_units.png)

![125 MHz grade routed, run 23, cells by unit](doc/img/g125_routed_units.png)

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.
"Sign-off" is `signoff run signoff/sgm_engine.toml` for the base and
`signoff run signoff/sgm_engine_eco.toml` for the B revision, on run 15's
databases with extracted parasitics, unless the row says otherwise. Where
the two revisions have different limits, the B limit is in brackets. The
125 MHz grade is judged against its own limits (8.0 ns, 60 ps hold
uncertainty, 0.75 ns data transitions) by `signoff run
signoff/sgm_engine_125.toml` on run 27's hand-finished database
(record 21), and on run 26's, the release run's, in brackets.

| target | required | base revision (A), run 15 | ECO revision (B), run 15 | 125 MHz grade, run 27 [run 26] (not signed off) | source |
|---|---|---|---|---|---|
| clock | 8.51 ns, setup at the slow corner | +0.031 ns setup slack, both modes | +0.040 ns, both modes | setup at 8.0 ns: +0.083 ns [-0.001 ns, 1 endpoint, `u_lb_l2`'s read data into `u_linebuf_l/rd_word[135]`] | sign-off |
| hold | 40 ps uncertainty (B: 60 ps), slow and fast | +0.039 ns worst hold slack, both modes | +0.009 ns worst hold slack with 60 ps (fast corner), both modes | +0.036 ns [+0.038 ns] worst hold slack with 60 ps (fast corner), both modes | sign-off |
| max transition | 1.0 ns data (B: 0.75 ns), 0.75 ns clocks, SRAM pins at their own limits | no pin over, worst 0.929 ns; 63 pins over 0.75 ns (the ECO's count) | no pin over 0.75 ns at any corner, worst `u_path_td/_4186_/A1` at 0.681 ns at slow (63 before the ECO); clock pins as the base | no pin over its limit at any corner, worst against its limit `u_path_td/u_td0/u_macro/A_DIN[46]` at 0.461 ns (SRAM limit 0.595 ns) [8 pins over 0.75 ns at slow, worst `u_path_td/_8042_/B1` at 1.30 ns, on nets routed round column C] | sign-off |
| SRAM output load | 64 fF | no pin over, worst 43.2 fF | no pin over, worst 43.3 fF | no pin over | sign-off |
| ECO changes | at most 3% of cells added, moves at most 5 um, clock tree, flops, macros and pins frozen | (none) | 428 cells added (0.67%), 201 resized, 78 moved, largest move 4.75 um; clock tree, ports, pins, pin order, outline and logic unchanged | (no B ECO; the grade is built under the B rules) | `make eco-checks`, sign-off `frozen` |
| clock tree | balanced, no clock-pin buffers after the tree stage | `clk_core` registers 1% to 99% within 0.27 ns at slow, branch means within 0.20 ns, least to greatest 0.58 ns; largest register clock-pin slew 0.106 ns (`4_clock_tree.txt`, run 13, the same database) | the base's tree, unchanged by sign-off `frozen`; insertion within 0.031 ns of the base at every corner (`make views`) | `clk_core` registers 2.484 to 3.196 ns at slow, 1% to 99% within 0.29 ns, after the tree stage of runs 23 and 26; no clock buffer over the fanout of 8; insertion after routing 2.109 / 2.416 / 3.317 ns (least, mean, greatest; run 26's views) | as stated |
| port skew | 0.5 ns at the port registers | 0.285 ns (`clk_core`, slow) | 0.291 ns (`clk_core`, slow) | 0.304 ns [0.315 ns] (`clk_core`, slow) | sign-off |
| hold buffers | at most 10% of cell area | 1.14% | 1.18% (the ECO's own count of all delay cells and buffers that it added with the base's hold buffers: 2.50%, `make eco-checks`) | 0.32% [0.32%] | `make own-checks` |
| utilization | 54% | 53.6% of the core less the keep-out | 53.7% of the core less the keep-out | 54.5% of the core less the keep-out [54.5%]; sign-off `placement` passes | `make own-checks` |
| outline | die at most 6,516,100 um2, 350 x 350 um keep-out at the north-east | die 3122.88 x 2086.56 um (6,516,064 um2); keep-out empty and blocked | the same outline | the same outline | sign-off `goals` |
| static IR drop | 3% per rail | 0.18% on VSS at 66.2 mW | 0.18% at 66.3 mW | 0.14% at 66.9 mW [0.15% at 67.0 mW] | sign-off |
| port budgets and constraints | as the specification's | sdc, constrained, exceptions and clocks pass | sdc, constrained, exceptions and clocks pass | sdc, constrained, exceptions and clocks pass | sign-off |
| DRC, LVS, antennas | none | 0 DRC markers from the kit's deck, LVS clean, no net over an antenna rule, no routing rule broken | 0 DRC markers from the kit's deck, LVS clean, no antenna net, no routing rule broken | 0 DRC markers from the kit's deck (`--only drc`, 2,771 s) [3,797 s in the release run], LVS clean, no antenna net, no routing rule broken | sign-off |
| equivalence | the ECO changes no function | (base: synthesized netlist against RTL, passes) | equiv proves all 63 outputs, 8,144 registers and 4,416 macro inputs equal to the synthesized netlist (32 compare points by random cycles, as the base); rtl passes | equiv passes against the grade's own synthesis (ABC delay script); rtl passes | sign-off `equiv`, `rtl` |
| throughput | at most 5 cycles a disparity | 4.0 cycles a disparity | the same RTL | the same RTL, 4.0 cycles a disparity at 8.0 ns | bench `test=workload` |
| RTL bench, coverage | all runs pass, 90% | 12 of 12 runs pass on the RTL and both netlists; 99.8% of lines, 97.8% of branches | bench, coverage and gate-level simulation pass | bench passes at 8.0 ns on the RTL and both netlists; coverage passes | sign-off |
| mutants | as the specification's | 27 of 30, 19 of 20 in control; the survivors are argued in the review table | the same RTL | passes; the survivors are 8, 11, 29 and 90, as for the base revision | sign-off |
| scan | 8 chains, balanced | 8 chains; every flop holds its place in the stitching report, with four-state reset in Icarus | the same chains; the scan-shift and four-state checks pass on the B database | 8 chains; the scan-shift and four-state checks pass | `make own-checks` |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and the committed vectors, runs the sign-off
command's lock, design, bench, coverage and mutant checks on the RTL, proves
two surviving mutations equivalent at unit scope (the census ring's memory
enable, mutant 29 of the draw before the port repair, and mutant 90) and
shows the same miters failing on a mutation that is not
(`make formal-survivors`, `make formal-survivors-fault`), takes
the design through global placement with the flow's own gate (unconstrained
endpoints, unmatched constraints, illegal macros, open supply pins), holds
the placed database to the floorplan and scan targets, shows that check
failing on a damaged copy, and runs `signoff run --early` on the placed
database. It also shows each of the project's own sign-off scripts failing
on a damaged copy of that database. For the 125 MHz grade it runs the
bench at 8.0 ns, the grade's flow through global placement (started at
once on CPUs 8 to 14, `CI_G125_CPUS`, beside the base steps on CPUs 0 to 7,
`CI_CPUS`), the same placement gate and targets on the grade's constraints,
and `signoff run --early` on its placed database. It ends with a line
`ci: N passed, N failed`.

`make signoff` builds the base revision through the closure ECO on CPUs 0
to 7 (`make signoff-build`). It then starts the base sign-off on CPUs 8 to
14 (`SIGNOFF_BASE_CPUS`) while it builds the B stepping's
hold-and-transition ECO on CPUs 0 to 7 (`make eco`), signs off the B
revision, and runs the own checks on both databases (`make own-checks`:
scan shift through every chain with each flop checked against the stitching
report, four-state reset in Icarus, hold-buffer share, utilization without
the keep-out), the ECO's own figures (`make eco-checks`), the hand-off
views of both revisions (`make views VIEW_VARIANTS="closure eco"`) and the
picture. It fails if any of them fails. Run it in a clean checkout to
rebuild everything from source. The scan-shift check compares each chain's
shifted pattern with the stitcher's chain order flop by flop; it simulates
shift only, with zero delays and stubbed SRAMs. The 125 MHz grade is not
part of it while the grade's closure waits (see Closed and open); its
targets below still build and sign it off. `make release-md5` compares
databases built at release 1.0's commit with that release's MD5s
(`runs/release-1.0.md5`); the repaired RTL gives other databases.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make finish`, `make closure`,
`make closure-finish` (each reruns only when the content of its inputs
changes), `make views VIEW_VARIANTS=closure`, `make placed-timing`,
`make layout-image`, `make own-checks-fault`, `make eco-checks-fault`,
`make model` (regenerates `tests/cases` from the reference model),
`make bench` and `make mutants`. The grade's stages are `make g125-synth`
to `make g125-final` (`G125_CPUS`, 7 threads), with `make g125-placed-timing`,
`make g125-check-floorplan`, `make g125-early` and `make g125-layout-image`
(the placed and final databases with cells coloured by unit).

Needed tools, as installed on the project's machines: the `signoff` command
(the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog, KLayout, SymbiYosys with Yices, Python 3 with NumPy, and the
IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and its vectors (generated) |
| `model/` | bit-exact reference model and vector generator |
| `constraints/` | SDC by mode (`func`, `shift`) and for implementation |
| `g125/`, `designs/` | the 125 MHz grade's constraints, flow settings and hooks, and its design description |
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
routing, the closure ECO and the GDS; sign-off of the base revision (run
13, and again in runs 14 and 15 on the same database); the B stepping's
hold-and-transition ECO, its constraints, limits, figures and sign-off
(run 15), with `signoff/pending` empty; the own sign-off scripts, each
seen failing on a damaged copy; the placement gate, which fails a port
without a delay; the hand-off views of both revisions (run 15). For the
125 MHz grade: its limits, constraints, design description, sign-off
configuration and flow variant, which change no file that the 117.5 MHz
stages read; its plan in the specification, worked through cases G1 to G7
in the review table; its bench, coverage and mutants at 8.0 ns; the
address seeds and the SRAM loop check of the tree stage (runs 17 to 19);
the clock feed of the channel between `u_td1` and `u_td0`, the clock
fanout splits and the stale-guide step of the closure (runs 22 and 23);
the release run of release 1.1 (run 26), which rebuilt and signed off the
base revision; the grade's transition and setup step (run 27), whose hand-finished
database sign-off passes.

Open, each with its reason:

- The 125 MHz grade is not signed off. Release 1.1's run (run 26, commit
  84e7d2e) gave `SIGNOFF OPEN` on run 23's database: setup -0.001 ns on
  one endpoint and 8 pins over 0.75 ns at slow, under that commit's
  pending rows. Commit c751719's transition and setup step clears both on
  the same database (run 27: +0.083 ns, no pin over, `SIGNOFF PASS
  sgm_engine_125: 30 passed`; record 21), but run 27 was run and finished
  by hand, and the step has not yet run inside a
  `make signoff` from a clean checkout. `signoff/pending` is now empty, so
  the next release run must pass the grade whole.
- Hold at 60 ps is met at sign-off only after the closure ECO: the grade's
  routed database misses hold on 28 endpoints by up to 0.075 ns before it
  (runs 23 and 26), so hold is not yet met before routing as the plan asks.
- The B stepping's ECO does not repeat. Its first legalization's rip-up
  step refuses or places `place23727` and `place23728` differently from run
  to run with the same inputs and threads, also with address randomization
  off; release 1.0's run and four first passes refused both, run 26 placed
  `place23727` (record 22; runs 14 to 16 before it). So `make signoff`
  rebuilds release 1.0's B database only in some runs, and it failed the
  MD5 check in run 26. The cause in the placer was not found; removing it
  would change the B database and make a new stepping.
- The grade's closure has two passes: a third stopped OpenROAD with a
  segmentation fault in `repair_timing`'s buffer removal, twice (record 20).
- Runs 21 and 22 routed their clock nets on Metal2 to Metal5, not on
  Metal4 and Metal5 as record 19 first said, because they reused a
  floorplan made before the grade had its own routing settings. The
  grade's floorplan stage now hashes them (record 19, record 20).
- A try that put a buffer beside column C for each net that must go round
  it (run 24) overflowed global routing twice and was dropped (record 20).
  The first try of the transition step (run 25) routed its split nets on
  their old guides and was corrected (record 21).
- The B revision's hold slack is thin: +0.009 ns with 60 ps at the fast
  corner (run 15).
- The ECO's repeaters go on the straight line from a driver to its far
  loads. Where that line crosses an SRAM, legalization moves them to the
  nearest free row, up to 207 um away in run 15's first pass; the later
  passes repair the slew that this leaves. The grade's transition step
  puts its repeaters on the shortest way round the macros instead.
- The `clk_core` registers spread 0.58 ns from least to greatest at the
  slow corner: the latest, in the north-west corner farthest from the
  root, are beyond the reach of delay buffers. Port skew passes.
- Three mutants survive: the right census ring's memory enable and the
  flush steps' row window, and a `test_mode` mutant whose equivalence rests
  on a stall phase measured only in `test=stalls`. One more `test_mode`
  mutant can't be seen at any port. The first two are proved equivalent at
  unit scope by k-induction (`make formal-survivors`), except for two parts
  that the review table names: a ring word that mutant 29 can write before
  the first pixel column after a reset, and the census masking of the rows
  below the frame for mutant 90.
- Sign-off's equivalence check rests 32 of 29,034 compare points on
  20,000 random cycles rather than a proof (`u_resample_l.rect[*]`), as
  its own note says.
- The scan-shift check simulates shift only, with zero cell and wire delays
  and stubbed SRAMs, so it sees neither the shift timing nor capture.
- The cell count is 42,256 against the planned 30,000, mostly in the census
  and cost units, at the smaller accepted disparity range.
- The top-down path's logic is not placed next to column C; its long nets
  are buffered by the closure ECO and get repeaters in the B ECO instead.
- No locked limit was found to misstate the requirements.
