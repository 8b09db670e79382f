125 MHz grade, clock channel feed and fanout splits
===================================================

Run 21's sign-off failed on three classes: clock transitions in the channel
between ``u_td0`` and ``u_td1``, two clock buffers over the fanout of 8, and
setup from the P1 penalty registers into ``u_path_td``. Runs 22 to 24 took
them on. Each ran with 7 threads in a clone of the repository.

Channel between u_td0 and u_td1
-------------------------------

The capture registers of ``u_td0`` and ``u_td1`` sit in the 140 um channel
between the two macros. Column C's SRAMs block Metal1 to Metal4, the
keep-out closes the channel's east end, and the strip below it is blocked
for cells, so every wire into the channel comes up beside the column and in
from its west end. The tree builder hung the channel's leaf buffers on
level-5 buffers in the channel below ``u_td2``. Its estimate draws those
nets straight across the SRAMs. In run 21 the router took one of them round
the column for about 3 mm::

    clknet_5_29_0_u_path_td/gclk   2.43 kOhm, 0.66 pF, 4 leaf buffers
    clkbuf_leaf_38_u_path_td/gclk/A   slew 1.496 ns (limit 0.75)

The late leaves also gave the worst hold miss of the routed database,
-0.601 ns between two capture registers of the channel.

The tree stage now drives every clock pin in such a closed channel from a
buffer at the channel's west mouth (``g125/flow/clock_split.tcl``). In runs
22 and 23 that moved 27 clock pins of 10 nets. SRAM clock pins keep their
own branches.

Fanout
------

The tree builder left ``clkbuf_0_clk_ctrl`` driving 32 pins and
``clkbuf_0_u_census_r/gclk`` 16. The tree stage now copies each clock
buffer over the fanout of 8 onto the same input and splits its loads along
their longer spread, so that no clock pin gets a level deeper. Antenna
repair after global routing then put four diodes on a ``u_coord`` clock
net in run 21, and each diode counts as a load (fanout 11). The same split
now runs after global routing. In run 23 it copied one buffer
(``clkbuf_4_12__f_u_coord/gclk``, 9 loads). The first try of run 23
stopped there, because the split's names restarted at the ones that the
tree stage had used.

Routing layers of runs 21 and 22
--------------------------------

The flow sources ``FASTROUTE_TCL`` at the floorplan stage and keeps the
routing layers in the database. Runs 21 and 22 reused run 19's floorplan,
made before the grade had its own routing settings, so their clock nets
were routed on Metal2 to Metal5, not on Metal4 and Metal5 as record 19
said. The grade's floorplan stage now hashes ``g125/flow/route.mk`` and
``g125/flow/fastroute.tcl``. Run 22 was stopped after its routed database
was read, and run 23 rebuilt the grade from its floorplan.

Detour buffers (failed try)
---------------------------

Run 21's placement had 308 nets whose driver and load lie within column C's
width on opposite sides of one of its SRAMs, 230 of them with over 400 um of
detour that no estimate showed. Run 24 put a buffer beside the column at
each such driver's height after detailed placement, so that every later
estimate would follow the route. It placed 401 buffers, and global routing
overflowed at the east end of the channel below ``u_td2`` (GRT-0116). A
first try on run 21's floorplan overflowed 12 gcells on Metal2, Metal3 and
Metal5, and again with the Metal3 adjustment at 0.45, which had no effect
because the adjustments come from the floorplan. Run 24, on the grade's
own floorplan, overflowed 45 gcells, 43 of them on Metal5. The try was
dropped.

Closure
-------

Run 23's first closure pass left one net on the guides of its old route:
repair had moved its load 400 um, from the west side of column C to the
channel below ``u_td2``. Detailed routing went off the guides across the
column on Metal5 and left 52 shorts with the SRAMs' straps::

    violation type: Short
        srcs: net:VDD net:u_path_td/net34260
        bbox = (2393.0800, 944.7400) - (2393.2800, 946.7400) on Layer Metal5

Every later detailed route of the pass spent its iterations on them, and
the pass took 65 minutes. After each pass, ``g125/flow/stale_guides.tcl``
now finds the nets with a pin over 20 um from every guide, drops their
guides and wires, and routes them again as new nets. On that pass it found
19 such nets, routed them in 4 minutes, and left no violation. Port nets
are left alone, because incremental global routing gives a port net
without guides none (``scan_in[5]`` was left open in the first try).

The closure ran in three passes from commit de95959. The third stopped
OpenROAD with a segmentation fault in ``repair_timing``'s buffer removal
(``GlobalRouter::getPinGridPositions``), as it had in the first try of run
23, and the second pass's repair had already left its estimate unchanged.
Commit f10079a went back to two passes. Run 23's final database is its
second pass's output, copied to ``6_1_fill.odb`` and finished with the
flow's final report and GDS steps by hand. The two-pass recipe writes the
same database, since the pass buffered no SRAM input, whose buffer names
carry the pass name.

Results
-------

Run 23 is commit de95959 from the grade's floorplan on, in a clone on CPUs
0 to 6, with synthesis reused from run 21 (the same inputs). Its tree stage
equalled run 22's. Sign-off ran with ``--only`` on every check but the
bench, coverage, mutants, gate-level simulation and DRC, for lack of time
in the session (``goals`` then fails only because the bench's figure is
missing). DRC ran on its own beside it.

==================================  =============  =============  =============
figure                              run 21         run 22         run 23
==================================  =============  =============  =============
clock layers when routed            Metal2-5       Metal2-5       Metal4-5
hold misses at global routing       141            328            75
routed, setup WNS                   -0.273 ns      -0.301 ns      -0.282 ns
routed, hold WNS (60 ps)            -0.601 ns      -0.047 ns      -0.075 ns
routed, hold endpoints missed       90             19             28
routed, transitions over 0.75 ns    84             76             83
sign-off, setup WNS at slow         -0.043 ns      not run        -0.001 ns
sign-off, setup endpoints missed    4              not run        1
sign-off, hold WNS (60 ps, fast)    +0.038 ns      not run        +0.038 ns
sign-off, transitions over 0.75 ns  15             not run        8
sign-off, clock pins among them     9              not run        1
sign-off, fanout over 8             3              not run        0
==================================  =============  =============  =============

Run 23's sign-off::

    FAIL  electrical   13 of 20 items passed, 124 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst u_path_td/_8042_/B1 1.297 ns (at most 0.75)
            fail setup/func/slow_1p08V_125C: -0.001198 ns (at least 0), u_linebuf_l/left.u_lb_l2/u_macro/A_DOUT[7]
                to u_linebuf_l/rd_word[135]$_DFF_P_/D; 1 of 17516 endpoints miss
    SIGNOFF FAIL sgm_engine_125 (not signed off): 21 passed; failed: electrical, goals; open: slack

DRC, run on its own with ``--only drc``, passed in 2,430 s with no marker.
LVS, routing, antennas, equivalence, the RTL check, clocks (port skew
0.315 ns), constraints and IR (0.15% at 67.0 mW) passed. The own checks
passed 4 of 4 on run 23's database (hold buffers 0.32% of cell area).
Utilization is 53.4%.

The clock fixes did what they were for: no clock leaf is over the limit
and no buffer over the fanout. The 8 transitions left are on nets that
routing takes round the column: 4 from the capture registers below
``u_td4`` into the channel between ``u_td3`` and ``u_td2``, one from the
channel between ``u_td1`` and ``u_td0`` into it, one from it to the
column's west side, and the wire that feeds the clock of the channel
between ``u_td1`` and ``u_td0`` from the channel below (0.91 ns, a
level-5 buffer 1.3 mm away). Hold is still not met before routing (28
endpoints, mostly SRAM inputs, missed by up to 0.075 ns before the closure
ECO). The P1 penalty paths that failed run 21 met after the closure.

The picture of run 23's routed database with its cells coloured by unit
(``doc/img/g125_routed_units.png``) was drawn by ``make g125-layout-image``
and ``g125/flow/unit_picture.py``. The hand-off views of run 23 are in the
integration notes.
