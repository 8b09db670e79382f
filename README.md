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

![Routed sgm_engine, base revision, run 38](doc/img/sgm_engine_routed.png)

Run 38 built both revisions of the current RTL from source, with an
antenna diode beside every SRAM pin (`make signoff` on commit 9e511c2,
record 28):

- The base revision (A stepping): `SIGNOFF PASS sgm_engine: 29 passed`,
  with setup +0.071 ns, hold +0.022 ns, port skew 0.201 ns, no pin over
  its transition limit, DRC, LVS and antennas clean, and no gate over the
  antenna rule in the strict antenna deck.
- The B revision (B stepping): `SIGNOFF PASS sgm_engine_eco: 30 passed`,
  with setup +0.017 ns, hold +0.002 ns at 60 ps, port skew 0.208 ns, no
  pin over 0.75 ns, DRC, LVS and antennas clean, no gate over the antenna
  rule in the strict antenna deck, and the ECO's figures within its rule.

Both revisions may be handed off, with the views that `make views
VIEW_VARIANTS="closure eco"` writes from run 38's databases. Release 1.0
(commit d3080a3, run 15), release 1.1 (commit 84e7d2e, run 26) and runs
31 to 34 were built from earlier RTL, and runs 35 and 36 from the current
RTL without the SRAM diodes; run 36's layouts of both revisions (commit
97585dd) break the kit's antenna rule on `u_coord/u_ofs/u_macro/A_ADDR[1]`
and `A_ADDR[7]` and may not be handed off. Their figures, their databases
and `runs/release-1.0.md5` describe those builds only; the run records
tell what changed since. Every ECO script of the layout is a scripted
stage of the build that run 38 ran: the closure ECO with its port-clock
pass, and the B stepping's ECO with its four passes and antenna splits.
No ECO script or metal patch is kept out of the build.
The 125 MHz grade's own steps are in the tree and wait with the grade (see
Closed and open).

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.
"Sign-off" is `signoff run signoff/sgm_engine.toml` for the base and
`signoff run signoff/sgm_engine_eco.toml` for the B revision, on run 38's
closure and ECO databases with extracted parasitics, unless the row says
otherwise. Where the two revisions have different limits, the B limit is in
brackets.

| target | required | base revision (A), run 38 | ECO revision (B), run 38 | source |
|---|---|---|---|---|
| clock | 8.51 ns, setup at the slow corner | +0.071 ns setup slack (`func`); `shift` +15.91 ns at 40 ns | +0.017 ns setup slack (`func`); `shift` +15.91 ns at 40 ns | sign-off |
| hold | 40 ps uncertainty (B: 60 ps), slow and fast | +0.022 ns worst hold slack, both modes (fast corner) | +0.002 ns worst hold slack with 60 ps, both modes (fast corner) | sign-off |
| `scan_en` | timed at its port budget | timed in `shift` (20.0 / 0.0 ns), setup and hold at every corner within the slacks above | timed in `shift` as in the base, within the slacks above | sign-off |
| max transition | 1.0 ns data (B: 0.75 ns), 0.75 ns clocks, SRAM pins at their own limits | no pin over; worst against its limit `u_path_td/u_td4/u_macro/A_DIN[52]` at 0.548 ns (SRAM limit 0.595 ns); clock pins within 106 ps at typical | no pin over; worst `clkbuf_leaf_148_u_path_td/gclk/A` at 0.702 ns of 0.75 ns (slow); clock pins within 103 ps at typical | sign-off |
| SRAM output load | 64 fF | no pin over, worst 45.6 fF | no pin over, worst 48.1 fF | sign-off |
| ECO changes | at most 3% of cells added, moves at most 5 um, no antenna diode, clock tree, flops, macros and pins frozen | (none) | 398 cells added (0.57%), 0 removed, 227 resized, 90 moved by at most 4.75 um, no antenna diode added or moved; clock-tree cells, registers and macros (11,011) unchanged; 12 clock nets' wires moved by the router | `make eco-checks`, sign-off `frozen` |
| clock tree | balanced, no clock-pin buffers after the tree stage | `clk_core` flops 2.471 / 2.995 / 3.738 ns at slow (least, mean, greatest; `make views`) | cells as in the base; `clk_core` flops 2.468 / 3.000 / 3.744 ns at slow, `clk_ctrl` within 0.01 ns of the base (integration notes) | as stated |
| port skew | 0.5 ns at the port registers; 350 ps given to the chip, 300 ps planned | 0.201 ns (`clk_core`, slow, `func`; `u_ingress_r/beat_seen`) | 0.208 ns (`clk_core`, slow, `func`; `u_ingress_r/beat_seen`) | sign-off |
| hold buffers | at most 10% of cell area | 2.51% | 2.58% | `make own-checks`, `make eco-checks` |
| utilization | 54% | 54.3% of the core less the keep-out | 54.4% | `make own-checks` |
| outline | die at most 6,516,100 um2, 350 x 350 um keep-out at the north-east | die 3122.88 x 2086.56 um (6,516,076 um2); keep-out empty and blocked | the same outline | sign-off `goals` |
| static IR drop | 3% per rail | 0.16% (1.95 mV, VSS) at 66.6 mW | 0.16% (1.91 mV, VSS) at 66.7 mW | sign-off |
| port budgets and constraints | as the specification's | sdc, constrained, exceptions and clocks pass | pass | sign-off |
| DRC, LVS, antennas | none | 0 DRC markers from the kit's deck (2,699 s), LVS clean, no net over an antenna rule, 0 router violations; strict antenna deck: no gate over the rule (877 s), a diode within 30 um of all 5,408 SRAM pins and SRAM-driven gates | 0 DRC markers (2,633 s), LVS clean, no net over an antenna rule, 0 router violations; strict antenna deck: no gate over the rule (846 s); all 5,408 SRAM pins and SRAM-driven gates keep a diode within 30 um | sign-off; `make antenna-strict`, `make own-checks` |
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
on a damaged copy of that database, and the strict antenna deck flagging a
one-SRAM layout whose address pin has a 300 um wire and no diode, after it
passes the same layout with a diode beside the pin. For the 125 MHz grade
it runs the bench at 8.0 ns, the grade's flow through global placement (started at
once on CPUs 8 to 14, `CI_G125_CPUS`, beside the base steps on CPUs 0 to 7,
`CI_CPUS`), the same placement gate and targets on the grade's constraints,
and `signoff run --early` on its placed database. It ends with a line
`ci: N passed, N failed`. Its last dry run, from a clean clone of 61deed3
with an empty home, with `CI_CPUS` on CPUs 0 to 6 and `CI_G125_CPUS` on 7
to 13, passed 14 of 14 in 1,441 s; the commits after it change only
documents.

`make signoff` builds the base revision through the closure ECO on CPUs 0
to 7 (`make signoff-build`). It then starts the base sign-off on CPUs 8 to
14 (`SIGNOFF_BASE_CPUS`) while it builds the B stepping's
hold-and-transition ECO on CPUs 0 to 7 (`make eco`), signs off the B
revision, and runs the own checks on both databases (`make own-checks`:
scan shift through every chain with each flop checked against the stitching
report, four-state reset in Icarus, hold-buffer share, utilization without
the keep-out, and a diode within 30 um of every SRAM pin and SRAM-driven
gate), the strict antenna deck on both GDS files (`make antenna-strict`,
see below), the ECO's own figures (`make eco-checks`), a report of the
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

The kit's antenna rule counts a driver or a diode only from the metal layer
that joins it to the gate, and an SRAM input brings its own wire: the
LEF gives `A_ADDR[1]` 7.774 um2 of Metal2 over 0.201 um2 of gate, a ratio
of 39 before any routing. Sign-off's antenna check reads the routed
wires against the LEF's antenna figures and does not count that way, and
the kit's antenna deck counts a diode that only a higher metal joins.
`make antenna-strict` writes a copy of the kit's deck with the stricter
counting into its output folder, runs it on `ANTENNA_GDS` (the base
revision's GDS unless given) and lists each gate over the rule with its
ratio; it took 877 s on run 38's base revision and 846 s on its B revision. The flow
places an `sg13g2_antennanp` beside every SRAM input and every gate that an
SRAM output drives, after the repairs of global routing, and keeps them
through the closure and B stepping ECOs (integration notes, Antennas).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make finish`, `make closure`,
`make closure-finish` (each reruns only when the content of its inputs
changes), `make views VIEW_VARIANTS=closure`, `make placed-timing`,
`make layout-image`, `make own-checks-fault`, `make eco-checks-fault`,
`make antenna-strict ANTENNA_GDS=... ANTENNA_OUT=...`,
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
an antenna diode beside every SRAM input and every gate that an SRAM
output drives, kept through the closure and B stepping ECOs (records 27
and 28); both ECOs' setup repair on a fully routed block (record 28);
sign-off of both revisions of the current RTL
with those diodes, the strict antenna deck on both GDS files, and `make
signoff-build` and `make signoff` run to their end from an empty build
folder (run 38); the own sign-off scripts and the ECO's figures,
each seen failing on a damaged copy (the ECO's figures also on an added
antenna diode, the strict deck on a one-SRAM layout); the placement gate;
the hand-off views of both revisions (run 38).

Open, each with its reason:

- OpenROAD 26Q2's `repair_timing` sets the parasitics source to detailed
  routing whenever every net of the block is routed, and its rebuffering
  then stops with signal 11 in `grt::GlobalRouter::getPinGridPositions`
  in a session that read a routed database. Both ECOs call it through
  `flow/repair_estimate.tcl`, which keeps the estimate from placement for
  the nets that repair changes and logs whether the block was fully
  routed (only the B stepping ECO's fourth pass was, in run 38). The
  fault itself is in OpenROAD and is not mended there; another OpenROAD
  version may treat repair on a routed block differently.
- The strict antenna deck runs in `make signoff` and by hand, not in CI
  or in sign-off, and takes about 25 minutes on this block. The diodes
  stand within 30 um of their pins, so the router may join one only
  through a higher metal; only that deck shows whether it matters.
- The B stepping's ECO may add no diode and only joins a spare one within
  30 um to a pin that its repair moves to a new net. A pin with no spare
  diode that near would stay without; the ECO's log lists such pins.
- The 125 MHz grade's flow has a global-routing hook of its own, which
  does not place the SRAM diodes; it waits with the grade.
- The search for spare SRAM diodes is written twice
  (`flow/macro_diodes.tcl`, `flow/macro_diodes_gather.tcl`); merging them
  changes the routing stage's inputs and needs a layout run of its own.
- The 125 MHz grade has not been laid out from the repaired or the mended
  RTL. Its closure waits, and `make signoff` leaves it out. Its bench,
  coverage and mutants run on the mended RTL at 8.0 ns, and CI takes it
  through global placement. Its last sign-off, `SIGNOFF PASS
  sgm_engine_125: 30 passed` in run 27 on a hand-finished database, was of
  the RTL before the repair (record 21).
- The B stepping's ECO keeps every clock cell, but its detailed routing
  moved the wires of 12 clock nets beside the nets that it routed again
  (run 38, `make eco-wire-changes`). The insertion delays of the B revision
  differ from the base's by up to 0.02 ns. Nothing in the flow locks clock
  wires; sign-off's `frozen` check compares cells and connections, and
  passes. The B revision's views and clock figures are its own
  (integration notes).
- The port-clock pass chooses each new buffer's parent by an estimate of
  its wire delay, not by timing the change; in run 38 the farthest
  port register came out at 0.201 ns in the base and 0.208 ns in the B
  revision, within the plan, and sign-off measures the result. Where no net
  within 600 um brings a group 0.05 ns nearer the mean, the pass leaves it
  and says so in the closure log (no group in run 36; run 38's log was
  not searched for one, and `make signoff` overwrites it). It moves only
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
  note says, in both revisions of run 38.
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
