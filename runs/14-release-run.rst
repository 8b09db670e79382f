Release run
===========

Run 14 was meant as the release run of release 1.0. It signed off the base
revision and missed on the B revision, so release 1.0 was not made.

A clean clone of commit 62a62a4 built the base through
``make closure-finish``, with 8 threads on CPUs 0 to 7. The clone was then
pulled to commit dceccca, which changed only the ECO (``eco/eco.tcl``,
``mk/eco.mk``), ``mk/signoff.mk``, a documentation script and the
integration notes, and ``make signoff`` ran there: it kept every base stage
by its content hash, started the base sign-off on CPUs 8 to 14, built the
ECO on CPUs 0 to 7, then signed off the B revision and ran the own checks,
the ECO figures, the views and the picture. The split was made so that the
ECO's change could be written while the base was built; the base stages'
inputs are the same at both commits.

Base revision
-------------

==========================  ============  ================================================
stage                       time          result
==========================  ============  ================================================
synthesis                   35 s
floorplan                   15 s
placement                   371 s
clock trees                 251 s
global routing              589 s
detailed routing            1,308 s       no violation
final stage and GDS         173 s
closure ECO                 1,602 s
closure final stage         176 s
==========================  ============  ================================================

The routed base and the closure database are byte for byte the same as
run 13's (``base/5_route.odb`` and ``closure/6_1_fill.odb``, same MD5), so
every figure of run 13's record holds for run 14. Only the GDS files
differ, in their time stamps.

``signoff run signoff/sgm_engine.toml --record`` gave ``SIGNOFF PASS
sgm_engine: 29 passed``: setup +0.031 ns and hold +0.039 ns in both modes,
no pin over the 1.0 ns transition limit (worst 0.929 ns), 0 DRC markers,
LVS clean, no antenna net, IR drop 0.18% at 66.2 mW, port skew 0.285 ns,
die 6,516,076 um2 by sign-off's own figure.

B-stepping ECO
--------------

The ECO stage took 7,370 s in three passes and its final stage 178 s. Each
pass ran on parasitics extracted from its starting database in a session
of its own.

=====================================  ============  ============  ============
figure                                 eco1          eco2          eco3
=====================================  ============  ============  ============
pins over 0.75 ns at start, extracted  63            9             1
nets with repeaters, repeaters         44, 68        10, 11        2, 2
cells added by repair (repeaters in)   342           33            2
cells resized                          203           31            21
nets routed again                      1,033         91            10
antenna diodes added                   17            not read      not read
setup WNS slow after, estimated (ns)   +0.046        +0.043        +0.043
hold WNS fast after, estimated (ns)    -0.016        +0.020        +0.020
=====================================  ============  ============  ============

Against the base, the B database has 394 cells added (0.62% of 64,037),
194 resized and 74 moved, the largest move 4.75 um (the stage's own count).

``signoff run signoff/sgm_engine_eco.toml`` gave ``SIGNOFF FAIL
sgm_engine_eco (not signed off): 27 passed; failed: routing, lvs, record;
open: electrical``. Setup +0.043 ns and hold +0.020 ns with 60 ps in both
modes; one pin over 0.75 ns at the slow corner
(``u_path_td/eco_repeater_eco1_2132117/A``, 0.767 ns), none at typical or
fast; frozen, equiv, rtl, bench, coverage, gatesim, antenna, DRC (0
markers, 3,209 s) and IR (0.18% at 66.2 mW) passed; port skew 0.281 ns.
The record check failed because ``make signoff`` ran this sign-off without
``--record``; the target now passes it.

``make own-checks`` passed on both databases (scan shift through every
chain flop by flop, four-state reset, hold-buffer share 1.14% and 1.18%,
utilization 53.59% and 53.72%). ``make eco-checks`` passed: 394 cells
added (0.62% of the base's 64,053 cells), 0 removed, 194 resized, 74
moved with the largest move 4.75 um (``u_path_td/u_td4/place25218``),
10,889 clock tree cells, registers and macros unchanged, and 2.50% of the
standard-cell area in hold buffers and delay cells. ``make views`` wrote
the 11 views of each revision (171 s and 156 s), and the picture is the
same file as run 13's.

Routing shorts
--------------

The first pass's detailed routing ended with 116 violations in its report
(``eco1_route_drc.rpt``), and 25 of them, all Metal5 shorts of
``u_path_td/net26651`` and ``u_path_td/net26652`` to the ``VDD`` and
``VSS`` straps over the top-down path's SRAMs and to each other, were
still in the later passes' reports. The stage counted only open nets, so
it went on. Sign-off's routing check fails on the 25 shorts, and its LVS
check on the ``VDD`` to ``VSS`` short that they make. ``eco/eco_route.tcl``
now reads the violation report after each detailed route, routes the nets
it names again, up to 20 times, and fails the stage if violations remain.

That step was tried on its own on the B database, with only the two nets
routed again (4 threads, not a flow stage): its first attempt left 26
violations on the same two nets, so routing them again alone does not
clear them, and the test was stopped there. The cause, that the first
pass routed these nets over the SRAMs on Metal5 between the macro grid's
straps, is still to be removed; until then the stage fails on it.

Not run or not checked
----------------------

- ``make signoff`` did not build the base itself; see the first section.
- The new routing step of ``eco/eco_route.tcl`` has not run in a whole ECO.
  Its report reader was seen to count the 25 violations and name the two
  nets in run 14's ``eco3_route_drc.rpt``, to give none on an empty
  report, and to fail on a missing one.
- ``runs/signoff.csv`` has no row for the B revision (see above).
