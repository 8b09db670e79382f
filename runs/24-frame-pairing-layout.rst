Frame pairing mend and a new layout of both revisions (run 34)
==============================================================

The frame pairing counted each camera's starts of frame from the release of
``rst_core_n`` and, when ENABLE was set, only clamped the count difference
to one frame. Two cases left the cameras paired a frame apart for good. A
core reset released between the two cameras' starts of frame counted the
right camera's frame 3 and the left camera's frame 4 as the first of each.
ENABLE set after the left camera had sent nine frames alone found a count
difference of six or seven frames and clamped it to one, also when both
cameras were in the same frame. Frames of 16 rows then came out mixed, and
taller frames overran and were dropped on both cameras, so no frame came
out at all.

Repair
------

Each ingress unit counts the rows that its camera has sent since its latest
start of frame (TLAST beats, or since the reset before the first). At every
start of frame the top level records whether the other camera had sent
fewer than H/2 rows of its own latest frame, which makes the two starts the
same frame. Setting ENABLE sets the count difference from that record, to 0
or one frame either way, and hands the other camera the ingress unit's kept
flag for the leading camera's latest frame. After a core reset a start of
frame that comes while ENABLE is 0, before the other camera's first, is
dropped without being counted, and the other camera's first start of frame
is dropped with it when it comes fewer than H/2 rows later. The interface
gives the H/2 bound (240 rows at 640 x 480) and the one case that stays
open: ENABLE set after a core reset before either camera has begun a frame
(section Frame pairing).

The first version of the mend handed over the count's choice instead of
the kept flag. ``enable_resync`` failed on it in its second trial: the
right camera still owed frames from the slip and dropped its frame 4, the
left camera took it, and every later frame overran.

Tests
-----

============================================  ====================================================  ==================================================
test (run)                                    trials                                                old RTL
============================================  ====================================================  ==================================================
``reset_between`` (``test=stalls +seed=1``)   64 x 16, a row every 288 cycles, reset 24 cycles      ``frame 4 row 0 column 1: expected 0581/0/0 ...,
                                              long, 17 cycles into the left camera's frame 3        got 0500/0/0``: frame 4 mixed
                                              with the right 325 behind, 60 to 200 cycles in
                                              with the right 250 to 400 behind, and 17 in with
                                              the right 100 behind; then ENABLE cleared and set
``enable_resync`` (``test=stalls +seed=2``)   64 x 32, nine left frames alone, then both cameras    ``4 frames from frame 4 on did not come out within
                                              a row every 284 cycles, ENABLE cleared after frame    30000 cycles ... (STATUS 00000002, POSITION
                                              1 and set within frame 3's time; once at random,      00000000)``
                                              once between the cameras' starts of frame 4
============================================  ====================================================  ==================================================

Both tests pass on the new RTL, and each also passes run alone with
seeds 3 to 22. The bench
keeps 12 runs, about 20 s in all, and chains the new tests after the two
``stalls`` runs. To keep the run short, ``enable_resync``
sets ENABLE after frame 3 and checks frames 4 to 7, where the fault report
set it after frame 10 and checked frames 11 to 19. In ``reset_between`` the
reset always cuts frame 2 short, because a frame leaves the stream about
8,200 cycles after its start of frame and the frames start 5,680 cycles
apart; the test checks frames 0 and 1 whole and frame 2 as started. Both
tests keep each ENABLE write at least 40 cycles before and 8 cycles after
a start of frame, because the interface does not give the cycle in which a
write takes effect.

With the new RTL the mutant draw moved: 26 of 30 and 18 of 20 in control
logic are caught, and coverage passes. Two new survivors, 11 and 103, sit
in the hold of a right start of frame after a core reset; the review table
argues that neither shows at the ports within the seven-frame limit. The
argument was not put to a solver.

Run 34
------

Run 34 was ``make closure-finish`` on the tree of commit e65c32a, then
``make signoff`` at commit 99e432c, which changes only the review table.
Every stage ran again from synthesis, since the RTL had changed, with the
flow on CPUs 0 to 7 at 8 threads. Synthesis gave 43,400 logic cells and 8,369
flops, 144 cells and 28 flops more than before the mend. Global routing
left no overflow, and detailed routing ended with 0 violations.

==============================  ==========  ==========
stage (run 34)                  CPUs        time
==============================  ==========  ==========
synthesis to detailed route     0 to 7      about 40 min
closure ECO                     0 to 7      2,458 s
base sign-off                   8 to 14     about 75 min (DRC 4,028 s)
B stepping's ECO, four passes   0 to 7      3,503 s
ECO final report and GDS        0 to 7      283 s
B sign-off                      0 to 7      about 78 min (DRC 4,451 s)
own checks, ECO figures, views  9 to 14     about 16 min
==============================  ==========  ==========

The closure ECO started from setup -0.278 ns and hold -0.218 ns on 56
endpoints, with 87 pins over their slew limit, and ended at setup +0.098 ns
and hold +0.017 ns with no pin over, by its own extraction with the
implementation constraints. Its repeater step found 21 nets with a pin
over 0.8 ns. The closure database's MD5 is
3422791591e66aa48d9d3041e4c67e9c.

Run 34's base sign-off, with ``--record``::

    SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The B stepping's ECO ran its four passes on the closure database. The
first pass's antenna rounds split 38 nets, then 2, and the second pass's
first round split 3 more; no diode was added. By the ECO's own extraction
the passes ended at:

=====  ==========  ===================  =========  ===========  =======
pass   setup (ns)  hold (ns), 60 ps     slew over  cells added  resized
=====  ==========  ===================  =========  ===========  =======
eco1   +0.054      -0.024               2          269          207
eco2   +0.053      +0.028               0          332          225
eco3   +0.054      +0.028               0          338          227
eco4   +0.054      +0.028               0          338          227
=====  ==========  ===================  =========  ===========  =======

The counts are against the base after each pass's repair, with the antenna
splits of the passes before it. The B sign-off,
with ``--record``::

    SIGNOFF PASS sgm_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==========================  ============================  ============================
figure                      run 34, base revision         run 34, B revision
==========================  ============================  ============================
setup slack                 +0.118 ns (``func``, slow);   +0.151 ns; +15.80 ns in
                            +15.81 ns in ``shift``        ``shift``
hold slack                  +0.034 ns (fast, both         +0.028 ns with 60 ps (fast,
                            modes), 40 ps                 both modes)
transition                  no pin over; worst against    no data pin over 0.75 ns;
                            its limit an SRAM input,      worst ``u_path_td/_7151_/B1``
                            0.445 of 0.595 ns             at 0.697 ns (slow)
port skew                   0.332 ns (``clk_core``,       0.328 ns; 0.481 ns in
                            slow, ``func``); 0.465 ns     ``shift``
                            in ``shift`` (bar 1.2 ns)
IR drop                     0.16% (1.87 mV) at 66.3 mW    0.15% (1.80 mV) at 66.5 mW
DRC, LVS, antenna, routing  0 markers (4,028 s), clean,   0 markers (4,451 s), clean,
                            no net over, 0 violations     no net over, 0 violations
equivalence                 45 of 29,328 compare points   the same
                            on random cycles
cells, area                 64,648 placed, 1,060,023 um2  64,986 placed, 1,068,275 um2
own checks                  4 of 4 (hold share 2.51%,     4 of 4 (hold share 2.55%,
                            utilization 53.79%)           utilization 53.92%)
==========================  ============================  ============================

``make eco-checks`` passed: 338 cells added (0.52% of 64,664), all buffers
and delay cells, among them 46 ``sg13g2_buf_16`` for the 43 antenna splits,
and no diode; 227 resized; 91 moved, the largest 4.75 um; 10,883 clock-tree
cells, registers and macros unchanged. ``make eco-wire-changes`` found 979
of the base's 65,002 signal nets with changed wires, 215 of them in no
pass's list of nets routed again, and 15 of them clock nets, as in run 33.
The ECO database's MD5 is fe66dfdae4f174c1a488a6a891bb9ccc. A second run
of the ECO stage after the sign-off, in a clone of 99e432c with a copy of
the closure database, on CPUs 8 to 14 at 8 threads, gave the same MD5
after every pass.

The equivalence check now rests 45 compare points on random cycles, all
in ``u_resample_l.lower[*]`` as before, against 25 in run 33; its note
names them. A CI dry run from a clean clone of 99e432c with an empty home,
on CPUs 8 to 14 beside the B sign-off, passed 14 of 14 in 36 minutes, and
one of 2960e87, which makes the synthesis stage's hash name its design
file by a relative path, on CPUs 0 to 7, passed 14 of 14 in 30 minutes.
A synthesis from a clean clone of 2960e87 gave run 34's netlist byte for
byte.

What failed or went unchecked
-----------------------------

- The first version of the mend failed ``enable_resync`` (above) and was
  not laid out; a flow run started on it was stopped in global routing.
- No test has the left camera's start of frame held after a core reset:
  coverage finds the line that drops a held or matched left start of frame
  (``sgm_engine.sv``, ``if (hold_l || match_l)``) never reached, since in
  every reset test the left camera begins its frame before the release.
- ENABLE set after a core reset before either camera has begun a frame is
  left open by the interface and is not tested.
- Mutants 11 and 103 survive with an argument that was not put to a
  solver.
- The 125 MHz grade was not laid out from the mended RTL; its CI steps
  passed.
- The router's moves of clock wires in the ECO are reported, not prevented.
