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
registers and latches       antenna diodes added
clock gates                 existing cells moved only to legalize, at most 5 um each
ports, pins and outline
==========================  ==========================================================

No clock cell may be added, resized or moved. The base's cells are counted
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
buffer, 4% of added buffers, a cell moved by 6 um, a NAND gate turned into a
NOR gate, a removed buffer, delay cells over 12% of the area, and a truncated
database), after all of them pass on the base against itself.

``make signoff`` builds both revisions and runs ``signoff run
signoff/sgm_engine_eco.toml`` beside the base's sign-off, then the ECO
figures and the own checks on the ECO database. The configuration's
``[frozen]`` table starts from the closure database and keeps the clock tree,
ports, pins, pin order, outline and logic. ``equiv`` and ``rtl`` must pass on
it, because the ECO changes no function.

Method
------

The stage runs two passes of ``eco/eco.tcl``. Each pass reads the slow,
typical and fast corners, the implementation overlay on the built tree, and
parasitics that ``flow/extract.tcl`` extracted from its starting database in
a session of its own, because extraction drops the router's min-area patches
from the database in memory. Nets that repair changes are estimated from
placement. The wire capacitance is scaled by 1.12 at slow and 0.88
at fast, as sign-off does. Registers, latches and clock gates get no other
size to change to, and every other cell on a clock net is set dont_touch.
Macros have no other size. A pass then works in these steps:

#. ``repair_design`` with 15% margin on slew and load, then ``repair_timing``
   for setup and hold at every corner, without pin swaps, gate cloning or
   buffer removal.
#. Resized cells are legalized first, each from its place in the base within
   six sites and one row, with every other cell locked. A resized cell that
   finds no room keeps its old master. New cells are legalized next, again
   with every other cell locked.
#. The nets of new and resized cells are routed again (see below), and
   antennas are repaired with every cell locked, after which only the
   diodes' nets are routed again.
#. Fill cells are placed again, and the database is written before the
   result is extracted and reported.

==========  ====================  ==============
pass        starts from           margins
==========  ====================  ==============
``eco1``    ``closure`` database  0.1 / 0.05 ns
``eco2``    ``6_1_eco1.odb``      0.03 / 0.03 ns
==========  ====================  ==============

The margins are for setup and hold. The first pass keeps more in hand for
the routing of its new nets, and the second pass repairs what is left on
their extracted wires. Each pass lists the nets it routed again in
``build/flow/reports/ihp-sg13g2/sgm_engine/eco/<pass>_rerouted.txt``, and its
log is ``build/flow/logs/ihp-sg13g2/sgm_engine/eco/6_1_<pass>.log``.

Routing
-------

Only the nets that the ECO touched are routed again, with every other wire
kept. The closure ECO routes the same way, with the procedures of
``flow/eco_route.tcl``:

#. Incremental global routing starts after repair and legalization. Each
   touched net that it knows is joined to its first pin again so that it
   counts as changed, and each net that repair created is built again under
   its own name, because a net without a guide is otherwise ignored.
#. The touched nets lose their wires ahead of
   ``global_route -end_incremental``, which writes their guides.
#. ``detailed_route`` routes them. Where it stops on nets that it names,
   those lose their wires and are routed again, up to 20 times, and the
   step fails if any net with two or more pins is left without a wire.

The routing failures of earlier tries (``DRT-1010`` on wires at SRAM pins,
and ``DRT-0206`` with thousands of untouched nets left unconnected) came
from extraction in the session that routed. With the parasitics extracted
in a session of their own, neither came back.

Figures
-------

The ECO ran three times on the closure database of run 13, each time with
two passes, on its own extraction at the slow, typical and fast corners
with the B-stepping constraints. The base has 64,037 standard cells
without fill, so 3% is 1,921.

=====================================  ==========  ==========  ==========
figure                                 try 1       try 2       try 3
=====================================  ==========  ==========  ==========
slew margin in repair                  15%         30%         30%
drivers buffered on extracted slew     no          no          yes
cells added                            117         not read    300
cells resized                          51          not read    216
cells moved, largest move (um)         18, 4.04    not read    71, 4.75
nets routed again, pass 1 / pass 2     290 / 22    979 / 52    991 / 47
setup WNS, slow (ns)                   +0.046      +0.048      +0.037
hold WNS, fast, 60 ps (ns)             +0.020      +0.013      +0.011
pins over 0.75 ns                      70          42          21
=====================================  ==========  ==========  ==========

Try 2 was stopped during its second pass once its first pass had shown
42 pins over the limit, so its figures are those of the first pass. Before
the ECO the base had 63 pins over 0.75 ns on the same extraction.

The pins left over 0.75 ns are all in ``u_path_td``:
loads far along nets whose drivers are within the limit (worst
``wire30977/A``, 0.94 ns), and two fanout buffers that had no room for a
larger size within 5 um. Repair judges such nets by their shortest tree
and sees them under the limit, and a buffer beside the driver does not
help a load whose slew comes from the wire. Three tries have missed this
target, so it stands in ``signoff/pending`` with the figure of try 3.

Try 3 stopped in its final report (``PSM-0069``): a cell that had taken
back its master and place after a refused resize kept the orientation that
a legalization attempt had flipped, so its VDD pin lay on a VSS rail. The
stage now puts the orientation back too. Run again with that fix (commit
3ba6762), the stage gave the same figures as try 3 and finished its
database and GDS.

A partial sign-off of that database (``signoff run
signoff/sgm_engine_eco.toml --only``) passed lock, design, frozen, equiv,
slack, antenna, placement, clocks and routing, with setup +0.037 ns and
hold +0.014 ns. Electrical failed on the 21 pins at the slow corner (worst
``wire30977/A``, 0.943 ns) and one pin at the typical corner (0.806 ns).
The bench, gate-level, DRC, LVS, IR and the remaining checks were not run
on it, so the B revision is not signed off.
