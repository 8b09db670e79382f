First placement of the full RTL
===============================

The first run took the full RTL (all units and the top level, at 32
disparities) from synthesis through detailed placement at the real clock.

Synthesis gave 51,565 logic cells without the 3,819 ABC buffers, with 8,502
flops and 0.789 mm2 of cell area, against the 30,000 cells of the plan. The
largest units were the two census units (11,850 cells together) and the cost
unit (11,674). The outline was derived from that area with a 20% allowance
for growth::

   Outline: logic cells 789253 um2, 8502 flops (+123408 um2 for scan)
   Outline: core 3115.20 x 2079.00 um, expected utilization 53.9%

Every floorplan and scan check passed on the placed database, with eight
chains of 1,054 and 1,055 flops and the 114 ``clk_ctrl`` flops at the head
of chain 7 behind a lockup latch. Three results decided changes.

Growth. Floorplanning tied every flop without a reset to its own tie cell
(``Inserted 8174 tie sg13g2_tiehi instances``), and timing-driven placement
buffered 583 fanout violations (``Inserted 6453 buffers in 841 nets``). The
cell area reached 1.059 mm2 before the clock tree and hold repair, 16% above
the synthesized area with scan, and utilization was already 53.3%. The
allowance in the outline was raised to 30%.

Room for the ECO. Global placement held the strips beside the SRAM pins and
the port pins to 13.5% density (about half the average), but the detailed
placer treats every blockage as hard and moved all 2,878 cells out of them.
The strips are now removed before detailed placement.

Setup. The flow ran no setup repair after placement, and the slow corner
missed by 0.96 ns on deep paths inside ``u_path_td`` (39 to 40 levels, from
``previous_min`` to ``td_cost``) and ``u_cost`` (36 to 43 levels, from
``group`` to ``cost_value``), with slow single-drive cells on loaded nets. A
setup repair and a second legalization were added after detailed placement.

==============================  ===============  ===============
figure                          this run         target
==============================  ===============  ===============
setup WNS, slow corner          -0.962 ns        -0.43 ns or better
setup TNS, slow corner          -11.58 ns
violating endpoints             40 (28 ``u_cost``, 12 ``u_path_td``)
hold WNS, ideal clocks          -0.618 ns        repaired after the tree
utilization after placement     53.3%            54% after repair
global placement                702 s
==============================  ===============  ===============

Hold was not repaired and global routing was not run.
