Release run
===========

Run 15 is the release run of release 1.0. It signed off the base revision,
and built the B revision with no check failing in its sign-off but the four
rows of ``signoff/pending`` that had nothing left under them. With those
rows removed, sign-off passed on the same B database.

How it ran
----------

A clean clone of commit efa4978 built the base through
``make closure-finish``, with 8 threads on CPUs 8 to 14. While it ran, the
cause of run 14's routing shorts was found and fixed (commit 931a8cd, which
changed only ``eco/eco_route.tcl``, ``mk/eco.mk``, ``signoff/pending`` and
the ECO document). The clone was pulled to 931a8cd before its base was
done, and ``make signoff`` ran there as soon as ``make closure-finish``
ended: it kept every base stage by its content hash, started the base
sign-off on CPUs 8 to 14, built the ECO on CPUs 0 to 7, then signed off the
B revision and ran the own checks, the ECO figures, the views and the
picture. The base stages' inputs are the same at both commits.

Commit 80f1181 then removed the four pending rows of the B revision, and
``signoff run signoff/sgm_engine_eco.toml --record`` ran at that commit on
the B database that ``make signoff`` had built (a clone of 80f1181 whose
``build`` folder was the release clone's, its own ``--out``, 6 jobs,
started while the first B sign-off was still in its DRC check).

Base revision
-------------

==========================  ============  ================================================
stage                       time          result
==========================  ============  ================================================
synthesis                   38 s
floorplan                   14 s
placement                   373 s
clock trees                 238 s
global routing              628 s
detailed routing            1,429 s       no violation
final stage and GDS         186 s
closure ECO                 1,681 s
closure final stage         187 s
==========================  ============  ================================================

The routed base and the closure database are byte for byte the same as
runs 13 and 14 (``base/5_route.odb`` and ``closure/6_1_fill.odb``, same
MD5), so every figure of run 13's record holds for run 15.

``signoff run signoff/sgm_engine.toml --record`` gave ``SIGNOFF PASS
sgm_engine: 29 passed``: setup +0.031 ns and hold +0.039 ns in both modes,
no pin over the 1.0 ns transition limit (worst 0.929 ns,
``u_path_td/capture[0][228]$_DFF_P_/SCD`` at slow), DRC clean (3,369 s),
LVS clean, no antenna net, power 66.2 mW, die 6,516,076 um2 by sign-off's
own figure.

B-stepping ECO
--------------

The ECO stage took 3,575 s in four passes (run 14: 7,370 s in three) and
its final stage 188 s. Each pass ran on parasitics extracted from its
starting database in a session of its own. The ECO's own timing after each
pass is its in-session extraction of the routed result.

=====================================  ============  ============  ============  ============
figure                                 eco1          eco2          eco3          eco4
=====================================  ============  ============  ============  ============
pins over 0.75 ns at start, extracted  63            10            0             0
nets with repeaters, repeaters         44, 68        8, 10         0, 0          0, 0
cells added by repair (repeaters in)   342           38            4             1
cells resized                          203           36            21            24
nets routed again                      1,031         109           14            11
router violations left                 0             0             0             0
antenna diodes added                   34            5             1             3
setup WNS slow after (ns)              +0.023        +0.022        +0.028        +0.040
hold WNS fast after, 60 ps (ns)        -0.004        +0.010        +0.009        +0.009
pins over 0.75 ns after                10            0             0             0
time                                   1,094 s       1,035 s       637 s         710 s
=====================================  ============  ============  ============  ============

Every touched net was built again for global routing (the fix of commit
931a8cd), and no pass left a routing violation. The first pass ran in
about 18 minutes against 80 in run 14, where the detailed router had to
leave the stale guides of the nets that it changed. The first pass's
repair matched run 14's in every ``RSZ`` message, but its first
legalization of resized cells refused one more cell (``place23727``),
which kept its master; so the two runs differ from there on.

``make eco-checks`` passed: 428 cells added (0.67% of the base's 64,053
cells; 146 ``sg13g2_buf_4``, 129 ``sg13g2_buf_8``, 11 ``sg13g2_buf_16``,
4 ``sg13g2_buf_1``, 64 ``sg13g2_dlygate4sd3_1``, 31
``sg13g2_dlygate4sd1_1`` and 43 ``sg13g2_antennanp``), 0 removed, 201
resized, 78 moved with the largest move 4.75 um
(``u_path_td/u_td4/place25218``), 10,889 clock tree cells, registers and
macros unchanged, and 2.50% of the standard-cell area in hold buffers and
delay cells (1,617 of them, 61 added by the ECO).

Sign-off of the B revision
--------------------------

``make signoff`` ran ``signoff run signoff/sgm_engine_eco.toml --record``
at commit 931a8cd and gave ``SIGNOFF FAIL sgm_engine_eco (not signed off):
27 passed; failed: routing, lvs, electrical``. Each of the three failed
only in its pending items: the four rows that ``signoff/pending`` held for
run 14's misses had nothing under them ("nothing fails under the pending
row ... remove the row"). Every other item of those checks passed:

- electrical: no pin over 0.75 ns at any corner; the worst at slow is
  ``u_path_td/_4186_/A1`` at 0.681 ns (run 14: 0.767 ns over the limit);
  SRAM outputs at most 43.3 fF against 64 fF.
- routing: 0 router violations, 0 shorts, 0 of 64,766 signal nets open, no
  signal net above Metal5.
- LVS: 298,179 instances, 65,268 nets and 191 ports compared, no open and
  no short.

The rest passed: frozen (clock tree, ports, pins, pin order, outline and
logic unchanged), equiv and rtl (the ECO changes no function), bench,
coverage, gatesim, mutants, slack (setup +0.040 ns at slow, hold +0.009 ns
with 60 ps at fast, both modes), clocks (port skew 0.291 ns), antenna, DRC
(0 markers, 3,242 s), IR (0.18%, 2.1 mV, at 66.3 mW), sdc, constrained,
exceptions and the rest. Hold at fast is the thinnest figure: +0.009 ns.

At commit 80f1181, with the four rows removed, ``signoff run
signoff/sgm_engine_eco.toml --record`` on the same B database gave
``SIGNOFF PASS sgm_engine_eco: 30 passed``, with the same figures
(electrical 19 of 19, routing 6 of 6, LVS 11 of 11, DRC 3 of 3 in
3,229 s). Its rows in ``runs/signoff.csv`` are the same as those of the
first B sign-off.

Own checks, views and picture
-----------------------------

``make own-checks`` passed on both databases: scan shift through every
chain flop by flop (8,144 flops), four-state reset (65 samples after
reset, none with a control output at X or Z), hold-buffer share 1.14%
(base) and 1.18% (B), and utilization 53.59% and 53.73% of the core less
the keep-out.

``make views`` wrote the 11 views of each revision (147 s for the base,
123 s for the B revision). The B revision's clock insertion is within
0.031 ns of the base's at every corner (``clk_ctrl`` at slow moved most,
3.615 to 3.584 ns mean); the integration notes give both tables. The
picture is the same file as runs 13's and 14's.

``make signoff`` ended with status 1, because the B sign-off inside it
failed as described above; every other step in it passed.

Not run or not checked
----------------------

- ``make signoff`` did not build the base from nothing in this run; see
  the first section. Runs 13, 14 and 15 gave the same base databases.
- The B sign-off that passed ran at commit 80f1181, not inside
  ``make signoff``; the ``make signoff`` of this run, at commit 931a8cd,
  gave the verdict above for the B revision.
