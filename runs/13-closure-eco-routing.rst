Closure ECO with incremental routing
====================================

Run 13 rebuilt the block from a clean clone of commit a7e9bda, with the
core held at 3102.72 x 2071.44 um, through the final stage, with 8 threads
on CPUs 0 to 7. Synthesis was taken from run 12, whose stage hash matched.
Its closure ECO then ran with the scripts of the commits named below, on
the same CPUs and thread count. The trials in this record ran on run 12's
routed base (``base/5_route.odb``) and on run 13's first closure pass.

Base flow
---------

==========================  ============  ================================================
stage                       time          result
==========================  ============  ================================================
floorplan                   17 s          die 3122.88 x 2086.56 um (6,516,064 um2)
placement                   366 s         utilization 52.0% before the tree and repair
clock trees                 258 s         clk_core slow: 1% to 99% of registers 3.716 to 3.987 ns
global routing              560 s         setup -0.083 ns estimated, 2 endpoints
detailed routing            1,218 s       no violation
final stage and GDS         196 s
==========================  ============  ================================================

The routed base read setup -0.136 ns on 3 endpoints (all ``scan_en`` to
scan-enable pins), hold -0.056 ns on 33 endpoints and 61 slew misses at
the slow corner, on parasitics extracted in a session of its own.

Minimum-area markers
--------------------

Run 12's closure database failed sign-off with 53,641 DRC markers, nearly
all minimum area on Metal2 to Metal4. Decoding every wire of the databases
gave the cause:

==================================  ==============================
database                            RECT wire segments (patches)
==================================  ==============================
run 12 ``base/5_2_route.odb``       91,801 in 38,908 nets
run 12 ``closure/6_1_eco1.odb``     0
run 12 ``closure/6_final.odb``      0
ECO trial of run 09                 90,371 in 38,593 nets
==================================  ==============================

The router writes its min-area patches into each wire as RECT segments,
and ``extract_parasitics`` drops them from the database in memory. The
closure ECO extracted in the session that then wrote its database, so
every patch was lost. The ECO trial on run 09's database routed every net
again in the same way but wrote its database before extracting, and kept
its patches. ``flow/extract.tcl`` now extracts each database in a
session of its own, and both ECOs read its SPEF.

Incremental routing
-------------------

The record of run 11 left the cause of ``DRT-1010`` and ``DRT-0206`` open
and routed every net again. With the parasitics extracted apart, the first
closure pass on run 12's routed base routed only its 1,320 touched nets,
and the router stopped on neither error. The database kept its patches
(91,816). Every closure and B-stepping pass now routes only the nets that
it touched. Four more faults came up on the way:

#. New nets had no wire load during repair, because the session held only
   the SPEF. A fanout buffer (``sg13g2_buf_1``) was left driving 0.232 pF
   at a slew of 1.46 ns, and setup read -1.029 ns on 276 endpoints once
   routed (it read -0.082 ns before). The passes now run
   ``estimate_parasitics -placement`` ahead of reading the SPEF, so that
   repair estimates each net that it changes.
#. With that estimate and incremental global routing started ahead of
   repair, repair stopped::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

   Incremental global routing now starts after repair, and each touched
   net is joined to its first pin again so that it counts as changed.
#. Run 13's first pass then left 136 nets without a wire. All were nets
   that repair had created, and none had a guide: incremental global
   routing ignores a net that it has not seen. ``eco_reconnect`` builds
   each such net again under its own name, and ``eco_route`` now fails if
   a net with two or more pins has no wire after routing.
#. The second pass stopped at its first repair::

      [ERROR EST-0104] inconsistent parasitics state

   The error came on the first pass's database with or without the SPEF,
   with its guides removed and with its nets' wire flags cleared, and not
   once the fill cells were removed ahead of the estimate. A second pass
   that skipped the estimate instead left ``scan_en`` at -0.441 ns after
   routing, from four buffers that it had timed without wires. Both ECOs
   now remove the fill first and estimate in every pass.

SRAM input slew
---------------

Run 13's first pass left ten SRAM inputs over their 0.595 ns limit, up to
0.807 ns (``u_td4`` ``A_ADDR[7]``), all in ``u_path_td``. Each is on a net
from a ``sg13g2_buf_4`` to one or two macros. Repair estimates such a net
by its shortest tree, but the routed wire runs along the macros' pin rows,
so repair saw no miss. The closure ECO now buffers each SRAM input whose
extracted slew passes 0.45 ns beside the macro.

Closure passes
--------------

The closure ECO of commit c6a1c27 ran on run 13's routed base in 1,371 s,
two passes and three extractions. Each figure is at the slow and fast
corners on the closure's own extraction, scaled as sign-off scales it;
"estimated" is after repair, with new nets estimated from placement.

=========================  ===========  ===========  ===========  ===========
figure                     pass 1       pass 1       pass 2       pass 2
                           before       estimated    before       after
=========================  ===========  ===========  ===========  ===========
setup WNS (ns)             -0.136       +0.106       +0.026       +0.019
setup endpoints missed     3            0            0            0
hold WNS (ns)              -0.056       +0.050       +0.049       +0.048
hold endpoints missed      33           0            0            0
slew misses                61           0            17           0
load misses                1            0            0            0
=========================  ===========  ===========  ===========  ===========

"Pass 2 before" is pass 1 after routing. The first pass inserted 45
buffers for slew and load, 3 for setup and 88 for hold, resized 128 cells
and buffered 22 SRAM inputs. It touched 1,026 nets, 158 of them new, and
routed 1,027 again, with 15 antenna diodes on 7 nets. The second pass
buffered 19 more SRAM inputs, inserted 13 buffers (3 for hold) and routed
172 nets again, with 17 diodes on 6 nets. Setup fell by 0.08 ns from the
estimate to the routed result in the first pass and by 0.045 ns in the
second, so the 0.1 ns setup margin held.

Sign-off
--------

``signoff run signoff/sgm_engine.toml -j 7 --record`` on run 13's closure
database, with ``signoff/pending`` empty, ended::

   SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  =====================  =====================
figure                                 run 12                 run 13
=====================================  =====================  =====================
setup WNS, slow (ns)                   -0.199, 9 endpoints    +0.031
hold WNS, both modes (ns)              +0.040                 +0.039
slew, pins over the limit              31                     0 (worst 0.929 ns)
slew, pins over 0.75 ns                81                     63 (301 before the ECO)
DRC markers                            53,641                 0
Min_Area in the routing check          9,797                  0
antenna nets                           2                      0
die (um2)                              6,518,080              6,516,064
IR drop, worst rail                    0.14%                  0.18%
power (mW)                             64.6                   66.2
=====================================  =====================  =====================

A first sign-off run of the same database, with run 12's pending rows
still in place, failed slack, electrical and antenna only because nothing
failed under those rows, and was stopped so that the rows could be
removed. The own checks (``make own-checks``) pass on the same database:
scan shift, four-state reset, hold-buffer share 1.14% and utilization
53.59%. ``make views VIEW_VARIANTS=closure`` wrote all 11 views.

B-stepping ECO
--------------

The ECO ran three times on run 13's closure database with the same
incremental routing. Setup and hold at 60 ps held in every try, but
pins over 0.75 ns fell only from 63 to 70, 42 and 21:

=====================================  ==========  ==========  ==========
figure                                 try 1       try 2       try 3
=====================================  ==========  ==========  ==========
slew margin in repair                  15%         30%         30%
drivers buffered on extracted slew     no          no          yes
cells added                            117         277         300
pins over 0.75 ns                      70          42          21
hold WNS, fast, 60 ps (ns)             +0.020      +0.013      +0.011
=====================================  ==========  ==========  ==========

Try 3 then stopped in its final report::

   [WARNING PSM-0039] Unconnected instance u_path_td/place25972/VDD at location (2331.820um, 1285.691um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Try 2 was stopped in its second pass, so its figures are its first
pass's. The cell had taken back its master and place after a refused resize but
kept the MX orientation of a legalization attempt (R0 in the base). The
stage now puts the orientation back, and a fourth run with that fix
gave try 3's figures and finished. A partial sign-off of its database
passed frozen, equiv, slack (setup +0.037 ns, hold +0.014 ns), antenna,
placement, clocks and routing, and failed electrical::

   fail slew/func/slow_1p08V_125C: 21 pins over; worst wire30977/A 0.9427 ns (at most 0.75), u_path_td/_6361_/B 0.9124 ns (at most 0.75)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst wire30977/A 0.8063 ns (at most 0.75)

DRC, LVS, the bench, gate-level simulation, IR and the other checks were
not run on it. ``doc/eco.rst`` gives the ECO's figures.

What failed or went unchecked
-----------------------------

- ``set_max_transition`` on the SRAM pins, to hold them to their
  typical-corner limit in repair, stopped with ``STA-0100`` (pins are not
  a supported object), and was dropped.
- The trials on run 12's routed base ran one pass each and were not
  signed off.
- The first closure run of run 13 (estimate in the first pass only) was
  stopped after its second pass; its second pass was run by hand from the
  first pass's database, with the same scripts, to try the pass without
  the estimate.
- Run 13 was not one ``make signoff``: synthesis came from run 12 by a
  matching stage hash, and the closure, sign-off, own checks and views
  were started one at a time.
