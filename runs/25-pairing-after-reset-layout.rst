Frame pairing after a core reset, and a new layout of both revisions (run 35)
=============================================================================

After a core reset the frame pairing held a start of frame that came before
the other camera's first only while ENABLE was 0. Software that set ENABLE
in the first cycles after the release, while one camera was still in a frame
that it had begun before the release, therefore had the other camera's start
of that frame counted as a new frame. The cameras were then paired a frame
apart until ENABLE was cleared and set again: frames of 32 rows overran on
the right camera and none came out, and frames of 16 rows came out mixed.

Repair
------

Each ingress unit now reports every beat that it takes. A camera that sends
a beat without TUSER after the release, before its first start of frame, is
in a frame that it began before the release, and the other camera's start
of frame is held (dropped and left open, without counting) whatever ENABLE
holds. A start of frame that comes while the other camera has sent nothing
since the release is taken on trial. If the other camera's next beat carries
no TUSER, both ingress units empty their frame queues and owed-frame counts,
the pairing count and position record return to 0, and the trial frame is
left open as if it had been held. The scheduler cannot have started the
trial frame, since the other camera has queued nothing since the release.
The first start of frame of the other camera then pairs with the held frame
when it comes fewer than H/2 rows later, and begins a new frame when not.

Where both cameras are in the same frame at the release, the next frame is
held on the first camera and matched on the second, so it is lost as well.
The interface allows that loss and now names it, in the Resets table: the
next frame can be dropped when its start of frame is the first that either
camera sends after the release. The Frame pairing section no longer asks
software to wait a frame time before setting ENABLE, and says that the H/2
bound applies to the frames that the cameras are in when ENABLE is set and
to their first frames after a core reset.

Synthesis gave 43,454 logic cells and 8,371 flops, 54 cells and 2 flops more
than run 34.

Tests
-----

``reset_enable`` is chained after ``test=resets +seed=2``. Its trials run
frames of 32 rows of 32 beats (``drops``) or 16 rows (``enable_skew``), a row
every 288 cycles, with the first register write in the first cycle after the
release and retried on SLVERR, and FRAME, PENALTY, both tracks and ENABLE
written in a random order.

=====  ==================================================  ===============================  ==============================================
trial  case                                                expected                         RTL before the mend (seed 2)
=====  ==================================================  ===============================  ==============================================
0      64 x 32, left 540 to 620 cycles ahead, reset just   frame 1 lost, 2 to 4 out         ``3 frames from frame 2 on did not come out
       after the left camera's start of frame 1                                             ... (STATUS 00000004, POSITION 00000000)``
1      as 0 at 64 x 16, then ENABLE cleared and set        frame 1 lost, 2 to 5, 7, 8 and   ``frame 2 row 0 column 3: expected 0f03/0/0
       between the cameras' starts of frames 5, 6, 8, 10   11 out, 6, 9, 10 lost            ..., got 0e02/0/0``: a mixed frame
2      64 x 32, right 100 to 250 behind, release in the    frame 1 lost, 2 to 5 out         ``4 frames from frame 2 on did not come out
       left camera's gap between rows 0 and 1                                               ...``
3      64 x 16, both cameras between frames                frames 1 to 3 out                passes
4      64 x 16, both cameras in frame 1                    frame 1 lost, 2 optional, 3 to   passes
                                                           5 out
5      as 2 with the right camera ahead                    frame 1 lost, 2 to 5 out         not run on it
=====  ==================================================  ===============================  ==============================================

Trial 2 withdraws the right camera's trial frame and trial 5 the left's;
coverage reaches both arms of the withdrawal. Trial 1's ENABLE steps catch a
held right start of frame that is counted (mutant 103 of the draw), which
keeps taking every frame while ENABLE stays 1. Each ENABLE write lands at
least 8 cycles after and 40 cycles before a start of frame, and a trial
fails if a write or the reset misses its case. Each trial alone passes with
seeds 3 to 12, and the whole test with seeds 2 to 12.

The mutant draw then caught mutant 8 (``test_mode`` inverted in the
``rst_n`` select of ``u_rst_core``), but not through the mutant: its changed
answer to a first-cycle access moved the random path of ``test=resets`` to a
core reset with both cameras in mid-frame, the next frame was lost as the
interface allows, and the test, which expected it, ran into its watchdog.
The same happened on the real RTL with seeds 6, 7 and 13 of ``resets`` (seed
13 also through an offset write answered SLVERR by a falling ``rst_core_n``
and made all the same, which the interface allows). The bench now records
each camera's first beat after every release at the ports. Where a camera's
first beat carries no TUSER, ``resets`` and ``reset_edges`` send the next
frame once as optional and then again, and the second copy must come out.
``resets`` passes seeds 1 to 20, all 12 runs pass, and mutant 8 survives
again, as the review table argues.

==============================  ======================  ======================
figure                          run 34's RTL and bench  run 35's
==============================  ======================  ======================
mutants caught, all             26 of 30                27 of 30
mutants caught, control logic   18 of 20                19 of 20
line coverage                   99.5%                   99.7% (1,250 of 1,254)
branch coverage                 97.4%                   97.6% (575 of 589)
bench, 12 runs                  about 20 s              about 23 s
==============================  ======================  ======================

Run 35
------

Run 35 was ``make closure-finish`` on the tree of commit 2c4a45b (the
bench commits after it change no input of the flow), with the flow on CPUs
0 to 7 at 8 threads, then ``make signoff``; its second closure and its
sign-off ran on the tree of the commit that adds this record. Every stage ran again from
synthesis. Global routing left no overflow, and detailed routing ended with
0 violations.

==============================  ==========
stage (run 35)                  time
==============================  ==========
synthesis and floorplan         75 s
placement                       625 s
clock tree                      352 s
global route                    898 s
detailed route                  2,503 s
finish                          319 s
closure ECO, first              3,206 s
closure ECO, second             2,554 s
closure finish                  222 s
==============================  ==========

The first closure ECO started from setup -0.172 ns and hold -0.328 ns on
119 endpoints, with 80 pins over their slew limit, and ended at setup
+0.054 ns and hold +0.007 ns by its own extraction (database MD5
d2879ad6e9b8b6a703f0667d7b955ef9). The base sign-off on it failed one
item::

    FAIL  clocks       15 of 16 items passed, 579 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.72696 ns (at most 0.5),
            u_ingress_r/beat_data[12]$_DFF_P_/CLK at 3.845, mean 3.118; 6 of 93 port registers over

Every other item that had finished by then passed (lock, design, size,
structure, bench, antenna, placement, crossings, grid, equiv, coverage,
parasitics, electrical, slack, corners, macros, exceptions, constrained,
sdc, power, gatesim, routing, ir); the run was stopped in DRC, and the B
stepping's ECO on that database was stopped in its second pass.

The six registers are the right camera's data registers ``beat_data[10]``
to ``[15]``, on ``clknet_leaf_251``. That leaf hangs from
``clkbuf_6_32__f``, a ``buf_16`` at y = 536 um that drives four leaf
buffers some 270 um south of it, so its sinks arrive 0.4 ns after its
input (3.254 to 3.653 ns). In run 34 no port register sat on such a branch.
The closure ECO's first pass now moves each group of port registers on one
leaf net that lies more than 0.35 ns from its clock's mean (by the mean of
the latest slow and earliest fast arrival, with both corners loaded) to a
new leaf buffer, a copy of the old one at the group's centre, fed from the
nearest parent net whose leaves arrive within 0.1 ns of the mean and that
has a free fanout slot. The pass's repair and routing then take the change
in. On run 35's routed database the step moved the six registers to
``port_clock_buffer_0`` on the parent of ``clkbuf_leaf_252`` (34 um away),
from +0.489 to +0.062 ns by that measure. A first try legalized the buffer
inside the step and stopped repair with EST-0104 (inconsistent parasitics);
the step now estimates and reads the parasitics again instead.

The second closure ECO repaired 1,479 nets in its first pass and 80 in its
second and ended at setup +0.057 ns and hold +0.007 ns by its own
extraction (database MD5 75bde131e471e1bcf6f4a3a6ee5f1119). At the slow
corner, by the method that reproduced sign-off's mean of 3.118 ns, the
port register farthest from the mean is now ``u_wta/head_word[4]`` at
+0.455 ns.

The base sign-off on it, with ``--record``::

    SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ======================================================
figure                      run 35, base revision
==========================  ======================================================
setup slack                 +0.057 ns (``func``, slow,
                            ``u_lb_r3`` ``A_DOUT[63]`` to ``rd_word[255]``);
                            +15.85 ns in ``shift``
hold slack                  +0.023 ns (fast, both modes), 40 ps
port skew                   0.490 ns (``clk_core``, slow, ``func``:
                            ``u_coord/delta_x[0][25]`` early), 0 of 93 over
transition                  no pin over; worst an SRAM input, 0.502 of 0.595 ns
SRAM output load            worst 56.7 fF of 64 fF
IR drop                     0.13% (1.54 mV) on VDD at 66.0 mW
DRC, LVS, antenna           0 markers (4,003 s), clean, no net over
equivalence                 27 of 29,334 compare points on random cycles
cells, area                 64,912 placed, 1,061,393 um2; 43,399 logic cells
own checks                  scan shift, four-state reset, hold share 2.59%,
                            utilization 53.81%: all pass
==========================  ======================================================

``make views VIEW_VARIANTS=closure`` wrote the base revision's views. The B
stepping's ECO then ran its four passes on the new closure database and
ended at setup +0.057 ns and hold +0.002 ns at the fast corner by its own
extraction, with no slew or load miss. Its sign-off was started on CPUs 0
to 7 but could not end within the session. By then every item that had
ended passed except one, ``frozen`` included::

    FAIL  clocks       15 of 16 items passed, 479 s
            fail port_skew/func/slow_1p08V_125C/clk_core: 0.50283 ns (at most 0.5),
            u_coord/delta_x[0][25]$_DFFE_PP_/CLK at 2.638, mean 3.14; 1 of 93 port registers over

The ECO's buffers moved the mean arrival of ``clk_core`` from 3.116 to
3.14 ns, and the early register ``u_coord/delta_x[0][25]``, already 0.490 ns
from the mean in the base, went over by 3 ps. The port-clock step does not
see that register, because it finds port registers only through buffers
from the ports, and sign-off counts it among the 93. So the B revision of
this RTL is not signed off, and its own checks, ECO figures and views were
not run.

What failed or went unchecked
-----------------------------

- Where both cameras are in the same frame at a core reset's release, the
  next frame is lost as well. The engine cannot tell from its inputs
  whether the camera that is still in a frame has begun the frame that the
  other camera begins next.
- The bench's fixed seeds of ``resets`` reach only core resets after which
  the next frame comes out; the branch in which it is lost runs with seeds
  7 and 13.
- A trial frame's withdrawal is not visible at the ports; trials 2 and 5
  check the timing that causes it, and coverage shows the branches taken.
- Mutant 25 (the owed-frame count saturating at 5) survives with the
  argument of the review table; 8, 12 and 90 survive as before.
- The B revision of this RTL is not signed off: its ECO database was
  built, and its sign-off failed port skew by 3 ps (0.503 ns at
  ``u_coord/delta_x[0][25]``) before it was stopped at the end of the
  session; its own checks, ECO figures and views were not run. The
  port-clock step must find port registers as sign-off does, including
  early ones such as that register, and leave margin for the ECO. The B revision that stands signed off is run 34's, from the RTL
  before this mend, which still has the fault.
- Port skew at the slow corner is 0.490 ns, within sign-off's 0.5 ns by
  10 ps and over the specification's planned 300 ps. The port-clock step
  measures offsets with both corners loaded, not at the slow corner, and
  moved only the six camera registers; ``u_coord/delta_x[0][25]``, the
  register now farthest from the mean, was not among the registers that it
  finds through buffers from the ports.
- The 125 MHz grade was not laid out from the mended RTL; its CI steps
  passed. A CI dry run from a clean clone of bc6ffc7 passed 14 of 14 in
  34 minutes.
