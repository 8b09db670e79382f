SRAM antenna diodes, and both revisions laid out again (run 37)
===============================================================

Run 36's GDS of both revisions broke the kit's antenna rule on two nets
into the offset table's SRAM, ``u_coord/u_ofs/u_macro``, once its own gates
and wires were counted: ``A_ADDR[1]`` at a ratio of 238 on Metal3 and
``A_ADDR[7]`` at 222 on Metal4, against 200. Sign-off's antenna check and
the kit's antenna deck passed both. The rule counts a driver or a diode only
from the metal layer that joins it to the gate. ``check_antennas`` reads
the routed wires against the LEF's figures, and the kit's deck as shipped
counts a diode that only a higher metal joins.

Fix
---

``flow/macro_diodes.tcl`` puts an ``sg13g2_antennanp`` beside each SRAM
input, clock and tied pins included, and beside each gate that an SRAM
output drives, unless a diode on the net already lies within 30 um. It
runs in the routing stage after global routing and its repairs
(``flow/grt_post.tcl``), in up to three rounds, each legalized, because
legalization pushes some diodes of pins 0.5 um apart more than 30 um away.
A data net with 8 loads first gives the SRAM pin an ``sg13g2_buf_4`` of its
own 8 um outside the macro edge, so that the diode does not take the net
over the fanout limit. The closure passes and their repeater step keep a
diode beside each pin whose net they change: a diode of the pin's own net
that stands beside no pin is placed again beside it
(``flow/macro_diodes_gather.tcl``), else a spare diode within 30 um is
joined to the pin's net, else a new one is added. The B stepping's ECO,
which may add and move no diode, only joins spares.

``scripts/antenna_strict.py`` (``make antenna-strict``) writes the kit's
deck, edited so that a diode counts only from the layer that joins it and
no gate counts as protected outright, into its output folder and runs it
on a GDS. ``make macro-diodes`` joins the own checks. Both were seen
failing on damaged inputs: the strict deck on one SRAM with a 300 um
Metal2 wire on ``A_ADDR[1]`` (ratio 428.3 on Metal2; 0 markers with a
diode beside the pin), and the diode check on a copy of the placement
with that pin's diode removed.

Tries
-----

Run 37 is ``make closure-finish`` and ``make eco`` on CPUs 0 to 7 at 8
threads, from an empty build folder on a new machine.

- The first routing-stage try stopped in the hook with ``EST-0104``
  (inconsistent parasitics state): the resizer's ``insert_buffer`` refuses
  to run once incremental global routing has begun. The buffer for a full
  net is now built in the database.
- On the clock-tree database, one round of legalization left 1,050 of
  5,408 pins without a diode within 10 um, 82 without one within 15 um and
  none beyond 30 um, so the reach is 30 um.
- The first closure try was stopped in its repeater step. The port-clock
  pass had hung six ``sg13g2_buf_16`` feeds on
  ``sram_clock_buffer_13_net``, beside ``u_path_td/u_td2``'s clock pin, and
  legalization had pushed that pin's diode out of reach. The repeater step
  then added a second diode and took the clock net to 9 loads. The diode
  of the pin's own net is now placed again first.

Run 37
------

The routing stage put 5,392 diodes on the SRAM pins and 19 ``sg13g2_buf_4``
ahead of pins on full nets (16 in the first round, 3 in the second), and
took 688 s for global routing with its repairs (16 s for the diode step).
Detailed routing took 2,134 s, with CI running beside it. The closure stage
took 4,746 s. Its first pass placed 4 diodes again, joined 22 spare diodes
to the nets of the SRAM input buffers that it added and added 2; its
second pass joined 12 and added 3; the repeater steps placed 1 again. The
closure database holds 5,397 SRAM diodes. By the closure's own extraction
it ended at setup +0.071 ns and hold +0.011 ns, with no slew or load
miss; the farthest ``clk_core`` port register was +0.201 ns from the mean
of 3.142 ns (``u_ingress_r/beat_seen``), and the farthest ``clk_ctrl`` one
+0.042 ns.

The base sign-off on it, with ``--record``, on CPUs 8 to 14::

    SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ======================================================
figure                      run 37, base revision (run 36 in brackets)
==========================  ======================================================
setup slack                 +0.071 ns (+0.063), ``func``, slow; +15.91 ns in
                            ``shift``
hold slack                  +0.022 ns (+0.022), fast, both modes, 40 ps
port skew                   0.201 ns (0.165), ``clk_core``, slow, ``func``:
                            ``u_ingress_r/beat_seen``, mean 3.142 ns; 0.042 ns
                            for ``clk_ctrl``
clock slew                  106.0 ps at the typical corner (116.7)
transition                  no pin over; worst an SRAM input, 0.548 of 0.595 ns
fanout                      no pin over 8
SRAM output load            worst 45.6 fF of 64 fF
IR drop                     0.16% (1.95 mV) on VSS at 66.6 mW (0.14%)
DRC, LVS, antenna           0 markers (4,392 s, beside other runs), clean, no net
                            over
strict antenna deck         no gate over the rule (1,407 s); on the
                            routing stage's GDS before the closure, none either
                            (1,521 s)
SRAM diodes                 5,408 of 5,408 pins and gates with a diode within
                            30 um (``make macro-diodes``)
cells, area                 70,362 placed, 1,092,154 um2 (1,062,416); 43,399
                            logic cells
own checks                  scan shift, four-state reset, hold share 2.51%,
                            utilization 54.30%, SRAM diodes: all pass
views                       11, in 241 s
==========================  ======================================================

The 5,397 SRAM diodes take 29,360 um2 (5.44 um2 each), nearly all of the
29,738 um2 by which the cell area grew from run 36's, and utilization went
from 53.83% to 54.30%, within the 49% to 59% band.
``make own-checks``, the strict deck and ``make views
VIEW_VARIANTS=closure`` ran on CPUs 0 to 7 while the base sign-off ran,
and ``make layout-image-final`` drew the picture. CI's steps passed 14 of
14 in dry runs from clean clones of the first two commits of this record
(2,253 s and 1,747 s, beside the layout runs), with the new damaged-input
runs caught.

B revision
----------

The B stepping's ECO did not finish. Its first three passes needed no
diode joined (every SRAM pin kept a diode within 30 um) and ended at setup
+0.030, -0.000 and +0.003 ns and hold +0.002 ns (60 ps, fast corner) by
their own extraction. The fourth pass stopped with a segmentation fault in
``repair_timing``, while it repaired setup to
``u_coord/delta_x[0][31]`` at +0.003 ns, within the pass's 0.03 ns
margin::

    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
    5# rsz::Rebuffer::rebufferPin(sta::Pin const*)
    6# rsz::BufferMove::doMove(sta::Path const*, float)

The path is an adder chain inside ``u_coord`` with no SRAM pin on it, and
every net of the third pass's database has guides and wires. A trial of
the fourth pass alone on the third pass's database, with a setup margin
of 0 instead of 0.03 ns, on CPUs 8 to 14 at 7 threads, passed the repair
step without the fault (no cell added, 19 resized); it was not carried
further, and no change was committed. The cause was not found, and the B revision of this layout was neither finished nor
signed off, nor checked with the strict deck. Run 36's B revision has no
SRAM diodes and breaks the antenna rule on the two ``u_ofs`` nets, so no
B revision can be handed off.

Open
----

- The B revision must be built and signed off again once the fourth
  pass's crash is mended.
- A diode within 30 um is joined by the router as it finds, so a later
  route can join it only through a higher metal. Only the strict deck
  shows whether that matters, and it is not part of CI or of sign-off; it
  runs in ``make signoff`` and by hand.
- The B stepping's ECO can only join spare diodes. A pin that its repair
  moves to a new net with no spare diode within 30 um stays without one,
  and the ECO says so in its log (no such pin in run 37's three passes).
- The 125 MHz grade's flow has its own global-routing hook, which does not
  place the SRAM diodes. It waits with the grade.
- The search for spare diodes is written twice, in
  ``flow/macro_diodes.tcl`` and ``flow/macro_diodes_gather.tcl``, because
  the second file was added while run 37's routing stage stood on the
  first, which a change would have sent back to global routing. They
  should be merged at the next run that starts from global routing.
