Clean rebuild with the closure ECO
==================================

This run rebuilt the block from a fresh checkout of commit 1122d48 (the
frozen RTL with packed arrays, ``test_mode`` buffered, slew and load repair
with 20% in hand) through the GDS, then ran the closure ECO of commit
40d973e on the routed database in two passes and signed off the result.
Every stage ran with 8 threads on CPUs 8 to 14.

Base flow
---------

==========================  ============  ================================================
stage                       time          result
==========================  ============  ================================================
synthesis and floorplan     46 s          core 3102.72 x 2071.44 um, expected 53.9%
placement                   368 s         setup -0.007 ns, 8 chains of 1017 to 1018 flops
clock trees                 142 s         setup +0.046 ns, hold +0.048 ns after repair
global routing              439 s         no overflow, 17.1% of capacity, 4.70 m of wire
detailed routing            724 s         no violation, no antenna violation
final stage and GDS         179 s
==========================  ============  ================================================

The tree (``4_clock_tree.txt``)::

   clk_core slow  registers  8028  insertion mean 3.743 ns  min 3.433  max 4.091  spread 0.658 ns
   clk_core slow  SRAM clock lead over the register mean from -0.055 to 0.912 ns
   clk_ctrl slow  registers   115  insertion mean 3.734 ns  min 3.704  max 3.772  spread 0.067 ns
   clk_core fast  registers  8028  insertion mean 1.965 ns  min 1.768  max 2.210  spread 0.441 ns
   clk_core fast  SRAM clock lead over the register mean from 0.021 to 0.446 ns

Closure ECO
-----------

A first try of the ECO extracted at nominal RC and repaired to +0.106 ns,
but sign-off of its result read setup -0.528 ns on 39 endpoints, slew over
the limit on 67 pins and two SRAM outputs over their 64 fF. Sign-off takes
1.12 times the wire capacitance at the slow corner, and the buffers that
the ECO added had no extracted load when it repaired them. The ECO now
scales its extraction as sign-off does and runs twice, the second pass on
the first one's routing::

   ECO: before: setup WNS -0.430 ns TNS -0.51 ns (2 endpoints), hold WNS -0.086 ns TNS -2.17 ns (63 endpoints)
   ECO: 3 clock pins over 0.2 ns at the slow corner get a buffer
   [INFO RSZ-0032] Inserted 138 hold buffers.
   ECO: after: setup WNS 0.062 ns TNS 0.00 ns (0 endpoints), hold WNS 0.030 ns TNS 0.00 ns (0 endpoints)
   ECO: before: setup WNS -0.556 ns TNS -13.63 ns (70 endpoints), hold WNS 0.026 ns TNS 0.00 ns (0 endpoints)
   [INFO RSZ-0034] Found 78 slew violations.
   [INFO RSZ-0036] Found 15 capacitance violations.
   ECO: after: setup WNS 0.052 ns TNS 0.00 ns (0 endpoints), hold WNS 0.030 ns TNS 0.00 ns (0 endpoints)

In both passes the router refused to read back some of its own wires::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3060, 1659) end=(3121.44, 1659.42), layer Metal3 on net disp_tuser

so each pass routed every signal net again on its guides (17 minutes a
pass), and that rerouting moves the slack that the pass had just repaired.
The second pass started 0.56 ns short for this reason alone. Until the
router can work incrementally, the ECO does not converge.

Sign-off
--------

``signoff run signoff/sgm_engine.toml --record`` on the closure database
(out folder ``sgm_engine``, 55 minutes, 47 of them in DRC)::

   FAIL  electrical   11 of 19 items passed, 129 s
   FAIL  slack        38 of 39 items passed, 133 s
           fail setup/func/slow_1p08V_125C: -0.00391 ns (at least 0), u_ingress_l/beat_valid$_DFF_PN0_/Q to u_linebuf_l/buffer_word[0][102]$_DFFE_PP_/D; 1 of 17511 endpoints miss
   PASS  rtl          7 of 7 items passed, 645 s
   PASS  lvs          11 of 11 items passed, 814 s
   PASS  drc          3 of 3 items passed, 2823 s
   SIGNOFF FAIL sgm_engine (not signed off): 27 passed; failed: slack, electrical

=============================  =================  =================  =================
figure                         run 08             run 09, pass 1     run 09
=============================  =================  =================  =================
setup WNS, slow                -0.081 ns (5)      -0.528 ns (39)     -0.004 ns (1)
hold WNS, worst corner         -0.100 ns (41)     +0.015 ns          +0.033 ns
pins over the slew limit       893                67                 30
outputs over their load        15                 2                  3
clock pin slew, typical        490 ps             147 ps             132.5 ps
rtl check                      146 bits unnamed   pass               pass
power, IR drop on VDD          64.8 mW, 0.18%     64.5 mW, 0.14%     64.5 mW, 0.14%
=============================  =================  =================  =================

The remaining slew misses sit on long nets of the top-down path and on
reset and clock-gate enable trees that the last rerouting moved. The three
load misses are read data of ``u_td1``, which runs from the macro to its
capture registers without a buffer at the macro edge. The own checks on the
same database passed: eight chains shift (1,017 and 1,018 flops), no
control output is unknown after reset, hold buffers are 1.01% of the cell
area, and utilization is 53.4% of the core less the keep-out. The sign-off
figures are in ``runs/signoff.csv``, and the misses stand in
``signoff/pending``.

The first pass of this run's ECO was tried first at nominal RC, and that
database's sign-off gave the middle column; the closure stage was then
changed and both passes were run again from the routed database by
``make closure-finish``.
