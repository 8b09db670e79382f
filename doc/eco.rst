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
without fill cells (62,967 on the run-09 database, so 3% is 1,889 cells).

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
it, then the ECO figures and the own checks on the ECO database. The configuration's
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
   pin swaps, gate cloning or buffer removal.
#. Resized cells are legalized first, each from its place in the base within
   six sites and one row, with every other cell locked. A resized cell that
   finds no room keeps its old master. New cells are legalized next, again
   with every other cell locked.
#. The nets of new and resized cells are routed again (see below). A net
   that then breaks the antenna rule is split at its failing gate by an
   ``sg13g2_buf_16`` placed beside it, whose input gate is about six times
   a small cell's, and both halves are routed again. Layer jumpers in the
   global route were tried first and left the same nets over the rule.
#. Fill cells are placed again, and the database is written before the
   result is extracted and reported.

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
   its pins stay in place, which is why run 14's B ECO failed: see
   Figures.)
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

The ECO ran on the closure database of run 13 (tries 1 to 5) and on those
of runs 14 (try 6) and 15 (try 7), the same database byte for byte.
Each try ran on its own extraction at the slow, typical and fast corners
with the B-stepping constraints. The base has 64,037 standard cells without
fill, so 3% is 1,921. "Pins over 0.75 ns" is sign-off's count where a
sign-off ran (tries 4, 6 and 7), and otherwise the pass's own count on the
extraction that the next pass read, or its in-session estimate where no
pass followed.

=====================================  ==========  ==========  ==========  ==========  ==============  ====================
figure                                 try 1       try 2       try 3/4     try 5       try 6 (run 14)  try 7 (run 15)
=====================================  ==========  ==========  ==========  ==========  ==============  ====================
passes                                 2           2 (1 run)   2           2           3               4
slew margin in repair                  15%         30%         30%         30%         30%             30%
drivers buffered on extracted slew     no          no          yes         yes         yes             yes
repeaters on extracted near-misses     no          no          no          1 a net     300 um chains   300 um chains
touched nets built again               new only    new only    new only    new only    new only        all
cells added                            117         not read    300         363         394             428
cells resized                          51          not read    216         191         194             201
cells moved, largest move (um)         18, 4.04    not read    71, 4.75    74, 4.75    74, 4.75        78, 4.75
nets routed again, by pass             290 / 22    979 / 52    991 / 47    1009 / 88   1033 / 91 / 10  1031 / 109 / 14 / 11
setup WNS, slow (ns)                   +0.046      +0.048      +0.037      +0.046      +0.043          +0.040
hold WNS, fast, 60 ps (ns)             +0.020      +0.013      +0.011      +0.019      +0.020          +0.009
pins over 0.75 ns                      70          42          21          3 (est.)    1               0 (worst 0.681 ns)
routing violations                     not read    not read    0           not read    25 shorts       0
=====================================  ==========  ==========  ==========  ==========  ==============  ====================

Try 2 was stopped during its second pass once its first pass had shown
42 pins over the limit, so its figures are those of the first pass. Before
the ECO the base had 63 pins over 0.75 ns on the same extraction. Try 4
reran try 3 with the orientation fix below and gave the same figures.
Try 5 was not finished or signed off: its figures are the second pass's
in-session report.

Tries 1 to 4 left pins far along nets whose drivers are within the limit
(worst ``wire30977/A``, 0.94 ns), and fanout buffers that had no room for a
larger size within 5 um. Repair judges such nets by their shortest tree
and sees them under the limit, and a buffer beside the driver does not
help a load whose slew comes from the wire. The routed wires of these nets
are far heavier than the estimate (about twice its resistance and five
times its capacitance on a 446 um wire), so tries 5 and 6 put repeaters on
them from the extraction before repair (see Method). Try 6 left one pin
over the limit at the slow corner, ``u_path_td/eco_repeater_eco1_2132117/A``
at 0.767 ns, the input of a repeater that the first pass added, and none at
the typical or fast corner.

Try 6's first pass routed ``u_path_td/net26651`` and
``u_path_td/net26652`` again after putting repeaters on them, and the
router ended with 25 shorts on Metal5, to the ``VDD`` and ``VSS`` straps
over the top-down path's SRAMs and between the two nets. The stage counted
only open nets then, so the shorts reached sign-off, whose routing check
fails on them. ``eco/eco_route.tcl`` now reads the router's violation
report after each detailed route, routes the nets that it names again, and
fails the stage if any violation remains after 20 attempts. Tried on the B
database alone, its first attempt left 26 violations on the same two nets.

The cause was the nets' guides. The first pass had put a repeater on each
of the two nets before incremental global routing started, so the nets
kept their pins in global routing's view, and the closure ECO's way of
marking them changed (joining the first pin again) did not route them
again: in run 14's B database both still had the base's guides, which end
at their old loads 220 um below the SRAM column, while their new load, the
repeater, stands to its right. The detailed router left the guides to
reach the repeater, ran upright on Metal5 across two SRAMs and their
horizontal supply straps, and could not clear the shorts. A trial on run
14's B database (``u_path_td/net26651``, ``net26652`` and ``net30988``
rerouted alone, 4 threads) compared the two ways:

=========================================  ====================  =================
way of marking the nets changed            new guides            router violations
=========================================  ====================  =================
join the first pin again (run 14)          none, base's kept     31
build the net again                        round the column's    0
                                           right side, to the
                                           repeater's pin
=========================================  ====================  =================

A global-routing region adjustment that removed Metal2 to Metal4 over the
SRAMs was tried beside each and changed neither the guides nor the count,
so it was left out. The B-stepping ECO now builds every touched net again.
Run 15 (try 7) built every touched net again: no pass left a router
violation, the first pass took 18 minutes against 80, and sign-off's
routing and LVS checks passed. Stale guides do not explain all of the
slew, though: after run 15's first pass the inputs of repeaters were
still the worst pins (``u_path_td/eco_repeater_eco1_932105/A`` at
0.89 ns by the pass's own extraction, 10 pins over in all), and the
second pass's repeaters closed them.

Try 3 stopped in its final report (``PSM-0069``): a cell that had taken
back its master and place after a refused resize kept the orientation that
a legalization attempt had flipped, so its VDD pin lay on a VSS rail. The
stage puts the orientation back too since commit 3ba6762.

Sign-off of the B revision
--------------------------

Run 15, the release run: ``make signoff`` at commit 931a8cd ran
``signoff run signoff/sgm_engine_eco.toml --record`` on its B database and
gave ``SIGNOFF FAIL sgm_engine_eco (not signed off): 27 passed; failed:
routing, lvs, electrical``, each only on its pending items: the four rows
that ``signoff/pending`` held for run 14's misses had nothing under them.
Commit 80f1181 removed them, and the same command at that commit, on the
same database, gave ``SIGNOFF PASS sgm_engine_eco: 30 passed``. Its
figures:

- slack: setup +0.040 ns at slow, hold +0.009 ns with 60 ps at fast, in
  both modes;
- electrical: no pin over 0.75 ns at any corner, the worst
  ``u_path_td/_4186_/A1`` at 0.681 ns at slow; SRAM outputs at most
  43.3 fF against 64 fF;
- routing: 0 router violations, 0 shorts, 0 of 64,766 signal nets open;
- LVS: 298,179 instances, 65,268 nets and 191 ports compared, no open, no
  short; DRC: 0 markers; antenna: no net over a rule;
- frozen (clock tree, ports, pins, pin order, outline and logic), equiv,
  rtl, bench, coverage, gatesim, mutants, clocks (port skew 0.291 ns), IR
  (0.18% at 66.3 mW), sdc, constrained, exceptions and the rest pass.

Run 14, before the routing fix: ``signoff run
signoff/sgm_engine_eco.toml`` on run 14's B database gave ``SIGNOFF FAIL
sgm_engine_eco (not signed off): 27 passed; failed: routing, lvs, record;
open: electrical``.

- Passed: frozen (no change to the clock tree, ports, pins, pin order,
  outline or logic), equiv (63 outputs, 8,144 registers and 4,416 macro
  inputs proved equal to the synthesized netlist; 32 compare points rest
  on random cycles, as in the base), rtl, bench, coverage, gatesim,
  mutants, slack (setup +0.043 ns, hold +0.020 ns with 60 ps), clocks
  (port skew 0.281 ns), antenna, DRC (0 markers), IR (0.18% at 66.2 mW),
  sdc, constrained, exceptions and the rest.
- Open (listed in ``signoff/pending``): electrical, one pin over 0.75 ns at
  the slow corner.
- Failed: routing (25 Metal5 shorts) and LVS (the ``VDD`` to ``VSS`` short
  that they make), both listed in ``signoff/pending``; and record, because
  ``make signoff`` ran this sign-off without ``--record``, so
  ``runs/signoff.csv`` has no row for ``sgm_engine_eco``. The target now
  passes ``--record``.
