# Pterosaur-SGM engine

`sgm_engine` is a stereo rectification and census semi-global-matching
engine for a drone's stereo vision processor. It takes two 640 x 480
rolling-shutter camera streams, rectifies every row with a quadratic source
track and a per-row pose offset, applies a 7 x 7 census transform, and
computes one disparity a pixel along the left-to-right and top-down paths.
It is hardened flat in IHP SG13G2 at 117.5 MHz (8.51 ns), with 16 SRAM
macros, AXI4-Stream camera and disparity ports and an AXI4-Lite control
port. `DISPARITIES` is 24. A 125 MHz speed grade (8.0 ns) of the same RTL
and outline is built in the flow variant `g125`; it has not been laid out
from the repaired RTL (see Closed and open).

![Routed sgm_engine, base revision, run 36](doc/img/sgm_engine_routed.png)

Run 36 laid out both revisions of the current RTL (record 26):

- The base revision (A stepping): `SIGNOFF PASS sgm_engine: 29 passed`,
  with setup +0.063 ns, hold +0.022 ns, port skew 0.165 ns, no pin over
  its transition limit, and DRC, LVS and antennas clean.
- The B revision (B stepping), the hold-and-transition ECO on that closure
  database: `SIGNOFF PASS sgm_engine_eco: 30 passed`, with setup +0.033
  ns, hold +0.004 ns at 60 ps, port skew 0.165 ns, no pin over its
  transition limit, and DRC, LVS and antennas clean.

Either revision may be handed off, each to its own stepping, with the views
that `make views` writes from run 36's databases. Release 1.0 (commit
d3080a3, run 15), release 1.1 (commit 84e7d2e, run 26) and runs 31 to 34
were built from earlier RTL, and run 35 from the current RTL with an
earlier closure ECO. Their figures, their databases and
`runs/release-1.0.md5` describe those builds only; the run records tell
what changed since. Every ECO script of the layout is a scripted stage of
the build: the closure ECO with its port-clock pass, and the B stepping's
ECO. No ECO script or metal patch of an earlier layout is kept out of it.
The 125 MHz grade's own steps are in the tree and wait with the grade (see
Closed and open).

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.
"Sign-off" is `signoff run signoff/sgm_engine.toml` for the base and
`signoff run signoff/sgm_engine_eco.toml` for the B revision, on run 36's
closure and ECO databases with extracted parasitics, unless the row says
otherwise. Where the two revisions have different limits, the B limit is in
brackets.

| target | required | base revision (A), run 36 | ECO revision (B), run 36 | source |
|---|---|---|---|---|
| clock | 8.51 ns, setup at the slow corner | +0.063 ns setup slack (`func`); `shift` +15.86 ns at 40 ns | +0.033 ns setup slack (`func`); `shift` +15.90 ns at 40 ns | sign-off |
| hold | 40 ps uncertainty (B: 60 ps), slow and fast | +0.022 ns worst hold slack, both modes (fast corner) | +0.004 ns worst hold slack with 60 ps, both modes (fast corner) | sign-off |
| `scan_en` | timed at its port budget | timed in `shift` (20.0 / 0.0 ns), setup and hold at every corner within the slacks above | timed in `shift` as in the base, within the slacks above | sign-off |
| max transition | 1.0 ns data (B: 0.75 ns), 0.75 ns clocks, SRAM pins at their own limits | no pin over; worst against its limit `u_path_td/u_td3/u_macro/A_DIN[54]` at 0.502 ns (SRAM limit 0.595 ns); clock pins within 117 ps at typical | no pin over; worst data pin `u_path_td/capture[0][306]/SCD` at 0.691 ns of 0.75 ns (slow); clock pins within 112 ps at typical | sign-off |
| SRAM output load | 64 fF | no pin over, worst 48.2 fF | no pin over, worst 54.5 fF | sign-off |
| ECO changes | at most 3% of cells added, moves at most 5 um, no antenna diode, clock tree, flops, macros and pins frozen | (none) | 390 cells added (0.60%), 0 removed, 230 resized, 88 moved by at most 4.48 um, no antenna diode; clock-tree cells, registers and macros (10,997) unchanged; 14 clock nets' wires moved by the router | `make eco-checks`, sign-off `frozen` |
| clock tree | balanced, no clock-pin buffers after the tree stage | `clk_core` flops 2.457 / 2.980 / 3.719 ns at slow (least, mean, greatest; `make views`) | cells as in the base; `clk_core` flops 2.473 / 3.007 / 3.740 ns at slow, `clk_ctrl` within 0.01 ns of the base (integration notes) | as stated |
| port skew | 0.5 ns at the port registers; 350 ps given to the chip, 300 ps planned | 0.165 ns (`clk_core`, slow, `func`; `u_ingress_r/beat_seen`) | 0.165 ns (`clk_core`, slow, `func`; `u_gather/neighbours_r[26]`) | sign-off |
| hold buffers | at most 10% of cell area | 2.59% | 2.66% | `make own-checks`, `make eco-checks` |
| utilization | 54% | 53.8% of the core less the keep-out | 54.0% | `make own-checks` |
| outline | die at most 6,516,100 um2, 350 x 350 um keep-out at the north-east | die 3122.88 x 2086.56 um (6,516,076 um2); keep-out empty and blocked | the same outline | sign-off `goals` |
| static IR drop | 3% per rail | 0.14% (1.69 mV, VSS) at 66.6 mW | 0.14% (1.65 mV, VSS) at 66.6 mW | sign-off |
| port budgets and constraints | as the specification's | sdc, constrained, exceptions and clocks pass | pass | sign-off |
| DRC, LVS, antennas | none | 0 DRC markers from the kit's deck (2,523 s), LVS clean, no net over an antenna rule, 0 router violations | 0 DRC markers (2,499 s), LVS clean, no net over an antenna rule, 0 router violations | sign-off |
| equivalence | the ECO changes no function | synthesized netlist against RTL passes (27 of 29,334 compare points on 20,000 random cycles) | passes as for the base (27 of 29,334 compare points on random cycles); sign-off's `frozen` counts no logic change | sign-off `equiv`, `rtl` |
| throughput | at most 5 cycles a disparity | 4.0 cycles a disparity | 4.0 cycles a disparity | bench `test=workload` |
| RTL bench, coverage | all runs pass, 90% | 12 of 12 runs pass on the RTL and both netlists; 99.7% of lines, 97.6% of branches | 12 of 12 runs pass on the RTL and both netlists; 99.7% of lines, 97.6% of branches | sign-off |
| mutants | as the specification's | 27 of 30, 19 of 20 in control; the survivors (8, 12, 25, 90) are argued in the review table | 27 of 30, 19 of 20 in control | sign-off |
| scan | 8 chains, balanced | 8 chains of 1,030 or 1,031 flops; every flop holds its place in the stitching report, with four-state reset in Icarus | the same chains; the scan-shift check passes on the ECO database | `make own-checks` |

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
`ci: N passed, N failed`. Its last dry run, from a clean clone of a4ec739
with an empty home, with `CI_CPUS` and `CI_G125_CPUS` both on CPUs 8 to 14,
passed 14 of 14 in 868 s; the commits after it change only documents, run
records and the picture.

`make signoff` builds the base revision through the closure ECO on CPUs 0
to 7 (`make signoff-build`). It then starts the base sign-off on CPUs 8 to
14 (`SIGNOFF_BASE_CPUS`) while it builds the B stepping's
hold-and-transition ECO on CPUs 0 to 7 (`make eco`), signs off the B
revision, and runs the own checks on both databases (`make own-checks`:
scan shift through every chain with each flop checked against the stitching
report, four-state reset in Icarus, hold-buffer share, utilization without
the keep-out), the ECO's own figures (`make eco-checks`), a report of the
nets whose wires the ECO changed (`make eco-wire-changes`), the hand-off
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
`make eco-wire-changes`,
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

Closed: the specification, interface and review table; the RTL, with the
port repair of record 23 (POSITION, the frame size travelling with the
frame, the port edges of a core reset, frame pairing under ENABLE and under
drops before a camera has begun a frame) and the frame-pairing mends of
records 24 and 25 (pairing after a core reset whatever ENABLE holds, and
whenever ENABLE is set), each fault with its own test in the bench; the
reference model and the testbench; the constraints by mode, with `scan_en`
timed in `shift`; the flow from synthesis through scan, the clock tree,
routing, the closure ECO with its port-clock pass, which finds and
measures port registers as the port budgets count them and brings each
group that lies more than 0.2 ns from the mean onto a leaf buffer of its
own, its repeater steps and its removal of rebuffer chains, and the GDS;
the B stepping's hold-and-transition ECO, which adds only buffers and
resized cells, splits nets over the antenna rule with a buffer instead of
a diode, and runs each round of splits in an OpenROAD session of its own;
sign-off of both revisions of the current RTL (run 36); the own sign-off
scripts and the ECO's figures, each seen failing on a damaged copy (the
ECO's figures also on an added antenna diode); the placement gate; the
hand-off views of both revisions (run 36).

Open, each with its reason:

- The 125 MHz grade has not been laid out from the repaired or the mended
  RTL. Its closure waits, and `make signoff` leaves it out. Its bench,
  coverage and mutants run on the mended RTL at 8.0 ns, and CI takes it
  through global placement. Its last sign-off, `SIGNOFF PASS
  sgm_engine_125: 30 passed` in run 27 on a hand-finished database, was of
  the RTL before the repair (record 21).
- The B stepping's ECO keeps every clock cell, but its detailed routing
  moved the wires of 14 clock nets beside the nets that it routed again
  (run 36, `make eco-wire-changes`). The insertion delays of the B revision
  differ from the base's by up to 0.03 ns. Nothing in the flow locks clock
  wires; sign-off's `frozen` check compares cells and connections, and
  passes. The B revision's views and clock figures are its own
  (integration notes).
- The port-clock pass chooses each new buffer's parent by an estimate of
  its wire delay, not by timing the change; in run 36 the moved registers
  came out within the plan, and sign-off measures the result. Where no net
  within 600 um brings a group 0.05 ns nearer the mean, the pass leaves it
  and says so in the closure log (no group in run 36). It moves only
  registers of the functional mode's port paths, as sign-off's `func`
  items count them.
- The closure's second pass removes chains of four or more rebuffers that
  its first pass strings, because the first pass's estimate passes them
  and their routed wires fail setup (record 26). The cause in the repair
  was not found.
- A flow stage's hash covers its scripts and the stage before it, not its
  recipe in the makefiles, so a change to a recipe alone does not run the
  stage again in a build folder that holds its result.
- Mutant 25 survives: the owed-frame count saturating at 5 shows only when
  the cameras are more than seven frames apart, which the interface does
  not allow (review table, Surviving mutants). Mutants 8, 12 and 90 survive
  as before; two parts of the formal arguments stay unchecked (the census
  ring word written before the first pixel column, and the census masking
  below the frame for mutant 90).
- The frame pairing takes two starts of frame as the same frame only when
  they are fewer than H/2 rows apart, in the frames that the cameras are in
  when ENABLE is set and in their first frames after a core reset. A camera
  that is in a frame at the release of a core reset can cost the next
  frame as well, when that frame's start is the first that either camera
  sends after the release (interface, Resets). A camera more than seven
  frames behind the other is out of line until ENABLE is cleared and set
  again.
- The pairing tests keep each ENABLE write at least 40 cycles before and 8
  cycles after a start of frame, because the interface does not give the
  cycle in which a write takes effect. The bench's fixed seeds of the
  `resets` test reach only core resets after which the next frame comes
  out; the branch in which it is lost, as the interface allows, runs with
  other seeds (7 and 13).
- The POSITION test sees the old fault only when a read falls in its 4 to
  8 cycle window; its frames' blanking grows by 3 cycles a frame so that
  every phase comes up, and 3 to 5 of 8 frame starts caught it on the old
  RTL. The reset-edge test checks port levels only: that no beat enters
  logic in reset is not visible at the ports.
- Sign-off's equivalence check rests 27 of 29,334 compare points on 20,000
  random cycles rather than a proof (`u_resample_l.lower[*]`), as its own
  note says, in the base revision (run 36), and the same 27 in the B revision.
- The scan-shift check simulates shift only, with zero cell and wire delays
  and stubbed SRAMs, so it sees neither the shift timing nor capture.
- Synthesis gives 43,454 logic cells (run 36, `make synth-report`) against
  the planned 30,000, mostly in the census and cost units, at the smaller
  accepted disparity range.
- In release 1.1's run the B stepping's ECO did not repeat release 1.0's
  database (record 22), and the cause was not found. In run 34 a second run
  of the ECO on a copy of the same closure database at 8 threads, on CPUs
  8 to 14, gave the same MD5 after every pass as the first.
- No locked limit was found to misstate the requirements.
