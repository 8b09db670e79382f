Hold-and-transition ECO
=======================

The B stepping of the chip tightens two rules that came after netlist freeze:
hold uncertainty rises from 40 ps to 60 ps, and the transition limit on data
nets falls from 1.0 ns to 0.75 ns. A-stepping samples use the base database,
so both revisions ship. The ECO is a scripted stage on the base's final
routed database (the flow variant ``closure``) and writes the flow variant
``eco``. The frozen design's RTL, constraints and flow scripts are not
changed by it, so ``make`` still rebuilds the base database, and everything
that belongs to the ECO lives in ``eco/``.

Constraints
-----------

The B-stepping constraints are overlays. Each one sources the base file of
its mode and then ``eco/constraints/sgm_engine_b.sdc``, which tightens it.

================================================  ========  ========
rule                                              base (A)  ECO (B)
================================================  ========  ========
hold uncertainty within a clock                   40 ps     60 ps
hold uncertainty between the clocks (with skew)   140 ps    160 ps
max transition, data nets                         1.0 ns    0.75 ns
max transition, clock paths                       0.75 ns   0.75 ns
================================================  ========  ========

The skew is the 100 ps that the chip may leave between the two clock ports.
Setup uncertainty, periods and port budgets are those of the base.

============================================  ==================================
overlay                                       base file it reads
============================================  ==================================
``eco/constraints/sgm_engine_func.sdc``       ``constraints/sgm_engine_func.sdc``
``eco/constraints/sgm_engine_shift.sdc``      ``constraints/sgm_engine_shift.sdc``
``eco/constraints/sgm_engine_impl.sdc``       ``constraints/sgm_engine_impl.sdc``
============================================  ==================================

Sign-off reads the functional and shift overlays, and the ECO stage reads the
implementation overlay. The ECO has its own limits file with every limit of
the base, the die-area goal included, except the hold uncertainty (0.06 ns)
and ``max_slew_ns`` (0.75). The base limits cannot be included and tightened,
because sign-off refuses a limit that is set twice.

Frozen set
----------

==========================  ==========================================================
kept as in the base         changes allowed
==========================  ==========================================================
clock tree                  buffers and delay cells added, at most 3% of the base's cells
macros                      data cells resized within their function
registers and latches       existing cells moved only to legalize, at most 5 um each
clock gates
ports, pins and outline
==========================  ==========================================================

No clock cell may be added, resized or moved, and no antenna diode may be
added. A move is the straight-line distance between a cell's place in the
base and its place after the ECO. The base's cells are counted
without fill cells.

The ECO must keep setup at or above zero in every mode and corner, hold at or
above zero at every corner with 60 ps, and every data pin at or under
0.75 ns. Hold buffers must stay under 10% of the standard-cell area.

Running it
----------

``make eco`` runs the stage on ``closure/6_final.odb`` and finishes it like
the closure stage (final report, final database and GDS in
``build/flow/results/ihp-sg13g2/sgm_engine/eco/``). The stage is skipped when
neither the closure database nor the ECO's inputs have changed. It runs on
``FLOW_CPUS`` with ``ECO_THREADS`` threads (8), and you should keep that count,
because the router's result depends on it.

``make eco-checks`` measures the figures of the ECO database against the base
and fails on any limit above. ``make eco-checks-fault`` shows that each check
fails on a damaged copy of the base (a moved register, a resized clock
buffer, 4% of added buffers, an added antenna diode, a cell moved by 6 um, a NAND gate turned into a
NOR gate, a removed buffer, delay cells over 12% of the area, and a truncated
database), after all of them pass on the base against itself.

``make signoff`` builds both revisions, runs the base's sign-off while the
ECO is built and ``signoff run signoff/sgm_engine_eco.toml --record`` after
it, then the ECO figures, the report of changed wires and the own checks
on the ECO database. The configuration's
``[frozen]`` table starts from the closure database and keeps the clock tree,
ports, pins, pin order, outline and logic. ``equiv`` and ``rtl`` must pass on
it, because the ECO changes no function.

Method
------

The stage runs four passes of ``eco/eco.tcl``. Each pass reads the slow,
typical and fast corners, the implementation overlay on the built tree, and
parasitics that ``flow/extract.tcl`` extracted from its starting database in
a session of its own, because extraction drops the router's min-area patches
from the database in memory. Nets that repair changes are estimated from
placement. The wire capacitance is scaled by 1.12 at slow and 0.88
at fast, as sign-off does. Registers, latches and clock gates get no other
size to change to, and every other cell on a clock net is set dont_touch.
Macros have no other size. A pass then works in these steps:

#. Repeaters go on each signal net whose extracted slew is over 0.70 ns,
   within 7% of the limit, before repair sees it. The loads more than
   100 um from the driver get a chain of ``sg13g2_buf_8`` on the straight
   line from the driver to their centre, one every 300 um or less, and one
   beside the driver as well when the driver's own pin is over. Repair
   judges a net by its shortest tree, and the routed wires of these nets
   are far heavier: on run 13's closure database, a 446 um wire behind a
   ``sg13g2_buf_8`` had 1.66 kohm and 406 fF at the typical corner, about
   twice the resistance and five times the capacitance of the estimate.
#. ``repair_design`` with 30% margin on slew and 15% on load, with
   ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred from new buffers, because
   their routed wires come out longer than the estimate. Each driver still
   over the limit then gets an ``sg13g2_buf_8`` beside it for its loads.
   ``repair_timing`` follows for setup and hold at every corner, without
   pin swaps, gate cloning or buffer removal. As in the closure ECO, it
   runs through ``flow/repair_estimate.tcl``, which keeps the estimate from placement for the nets that repair changes also when
   every net of the block is routed (the script says why), and the pass's
   log says whether it was.
#. Each SRAM pin or SRAM-driven gate that repair left without a diode
   within 30 um is joined to the nearest diode of the routing stage that
   stands beside no pin of its own net, since the ECO may add no diode. No
   cell moves.
#. Resized cells are legalized first, each from its place in the base within
   six sites and one row, with every other cell locked. A resized cell that
   finds no room keeps its old master. New cells are legalized next, again
   with every other cell locked.
#. The nets of new and resized cells are routed again (see below).
#. Fill cells are placed again, and the database is written before the
   result is extracted and reported.
#. In a session of its own (``eco/eco_antenna.tcl``), each net that breaks
   the antenna rule is split at its failing gate by an ``sg13g2_buf_16``
   placed beside it, whose input gate is about six times a small cell's,
   and both halves are routed again, up to three rounds. Layer jumpers in
   the global route were tried first and left the same nets over the rule,
   and the split routed in the pass's own session stopped the router.

==========  ====================  ==============
pass        starts from           margins
==========  ====================  ==============
``eco1``    ``closure`` database  0.1 / 0.05 ns
``eco2``    ``6_1_eco1.odb``      0.03 / 0.03 ns
``eco3``    ``6_1_eco2.odb``      0.03 / 0.03 ns
``eco4``    ``6_1_eco3.odb``      0.03 / 0.03 ns
==========  ====================  ==============

The margins are for setup and hold. The first pass keeps more in hand for
the routing of its new nets, and the later passes repair what is left on
their extracted wires. The fourth pass came after run 14, whose third and
last pass routed a net again and left a new pin over the limit; a pass
that finds nothing to repair routes nothing. Each pass lists the nets it routed again in
``build/flow/reports/ihp-sg13g2/sgm_engine/eco/<pass>_rerouted.txt``, and its
log is ``build/flow/logs/ihp-sg13g2/sgm_engine/eco/6_1_<pass>.log``.

Routing
-------

Only the nets that the ECO touched are routed again, with every other wire
kept. The closure ECO routes with the procedures of ``flow/eco_route.tcl``;
the B-stepping ECO uses them through ``eco/eco_route.tcl``, which replaces
two of them:

#. Incremental global routing starts after repair and legalization. Every
   touched net is built again under its own name, with the same pins and
   ports, so that global routing routes it from its present pins. (The
   closure ECO's procedure builds again only the nets that repair created,
   because a net without a guide is otherwise ignored, and joins each other
   touched net to its first pin again. Such a net keeps its old guide where
   its pins stay in place, and the router then left shorts on Metal5 over
   the SRAMs in run 14, record 14.)
#. The touched nets lose their wires ahead of
   ``global_route -end_incremental``, which writes their guides.
#. ``detailed_route`` routes them. Where it stops on nets that it names,
   those lose their wires and are routed again, up to 20 times, and the
   step fails if any net with two or more pins is left without a wire.
   In the B-stepping ECO, the nets named in the router's violation report
   also get new global routes and are routed again, up to 20 times, and
   the step fails if any violation remains.

The routing failures of earlier tries (``DRT-1010`` on wires at SRAM pins,
and ``DRT-0206`` with thousands of untouched nets left unconnected) came
from extraction in the session that routed. With the parasitics extracted
in a session of their own, neither came back.

Figures
-------

Run 38 ran the ECO whole on the closure database of the current RTL with
the SRAM diodes (``make signoff`` on commit 9e511c2 from an empty build
folder, CPUs 0 to 7, 8 threads): 2,153 s for the four passes and 159 s
for the final report and GDS. ``make eco-checks`` passed:

==========================  ====================================================
figure                      run 38
==========================  ====================================================
cells added                 398 (0.57% of the base's 70,378), 0 removed: 161
                            ``sg13g2_buf_4``, 79 ``sg13g2_buf_8``, 36
                            ``sg13g2_buf_16``, 6 ``sg13g2_buf_1``, 60
                            ``sg13g2_dlygate4sd3_1`` and 56
                            ``sg13g2_dlygate4sd1_1``
cells resized               227
cells moved                 90, the largest 4.75 um (``place29412``)
frozen set                  11,011 clock-tree cells, registers and macros,
                            0 changed
antenna diodes              none added or moved; all 5,408 SRAM pins and
                            SRAM-driven gates keep a diode within 30 um
hold buffers                1,739 (60 added), 2.58% of the standard-cell area
nets routed again           1,093, 112, 8 and 2 by the four passes; 50 and 6
                            by the antenna splits
==========================  ====================================================

The first pass's split sessions split 26 failing gates and the second
pass's 3, and the last two passes' found none, so 29 of the 36
``sg13g2_buf_16`` are antenna splits. No session stopped. By the ECO's
own extraction the passes ended at setup +0.030, -0.000, +0.003 and
+0.017 ns, with hold +0.002 ns (60 ps, fast corner) after each, and no
pin over 0.75 ns after the second. The first three passes began repair
on a block with unrouted new nets; the fourth began it on a fully routed
block, added one cell and routed 2 nets again.

Sign-off's ``frozen`` check counts no change in the clock tree, ports, pins,
pin order, outline or logic. The router did move wires of nets that the ECO
had not touched, beside the nets that it routed again. ``make
eco-wire-changes`` compares every signal net's wire between the two
databases, entry by entry, and reports; it judges nothing. In run 38,
1,080 of the base's 65,372 signal nets have changed wires, and 247 of them
are in no pass's list of nets routed again (the antenna splits' nets among
them). Twelve are clock nets, with no cell or connection changed: two of
``clk_ctrl`` and nets of the gated clocks of ``u_cost``, ``u_coord``,
``u_path_td`` and ``u_path_lr``. The B revision's insertion delays differ
from the base's by up to 0.02 ns; they are its own, and the integration
notes give them.

The ECO repeats exactly at a fixed thread count: a second run of the stage
in a clone of commit 99e432c, on CPUs 8 to 14 with 8 threads and a copy of
the same closure database, wrote databases with the same MD5 after each
pass as run 34's (final ``6_1_fill.odb`` fe66dfdae4f174c1a488a6a891bb9ccc).
The earlier tries that shaped the method ran on release 1.0's databases and
are in records 11 to 16.

Sign-off of the B revision
--------------------------

Run 38, ``signoff run signoff/sgm_engine_eco.toml --record`` on the ECO
database: ``SIGNOFF PASS sgm_engine_eco: 30 passed``.

==========================  ====================================================
figure                      run 38, B revision
==========================  ====================================================
setup slack                 +0.017 ns (``func``, slow); +15.91 ns in ``shift``
hold slack                  +0.002 ns with 60 ps (fast, both modes)
transition                  no pin over 0.75 ns; worst
                            ``clkbuf_leaf_148_u_path_td/gclk`` ``A`` at
                            0.702 ns (slow)
SRAM output load            worst 48.1 fF of 64 fF
port skew                   0.208 ns (``clk_core``, slow, ``func``)
IR drop                     0.16% (1.91 mV) at 66.7 mW
DRC, LVS, antenna, routing  0 markers (2,633 s), clean, no net over, 0 violations
strict antenna deck         no gate over the rule (846 s)
cells, area                 70,760 placed, 1,101,085 um2 of standard cells
own checks                  5 of 5 (hold share 2.58%, utilization 54.44%,
                            SRAM diodes 5,408 of 5,408)
views                       11, in 174 s
==========================  ====================================================
