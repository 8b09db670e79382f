Clock tree built whole
======================

Runs 10 to 12 moved the last repairs of the clock tree out of the closure
ECO and into the clock-tree stage, because the hold-and-transition ECO
freezes the tree. Run 10 tried the method on the placement of the frozen
RTL, run 11 on the full rebuild with the ingress fix, and run 12 repeated
the clock-tree stage of run 11 with the SRAM lead correction. Every stage
ran with 8 threads.

Cause
-----

In run 09 the ``clk_core`` registers spread over 0.66 ns at the slow corner
(3.433 to 4.091 ns). The tree builder balances each gated branch on its own,
so the means of the 19 branches (18 clock gates and the ungated registers)
lay between 3.56 and 3.94 ns. Global placement also left the clock gates
next to their enable logic, up to 1,006 um from the middle of their
registers. One register clock pin hung on a 430 um tree wire, which the
closure ECO then patched with ``clock_pin_buffer_N`` cells.

Fix
---

- ``flow/cts_pre.tcl`` places each clock gate at the middle of its
  registers before the tree is built.
- ``flow/cts_post.tcl`` gives each register clock pin over 0.15 ns at the
  slow corner, or more than 200 um from its driver, a buffer beside it
  (69 in run 11).
- It then walks the tree from the root and delays each tree cell by the
  part of its latest register's lead on a target that the cells above have
  not taken, with ``sg13g2_buf_2`` cells of about 0.1 ns. The target leaves
  the latest 3% of the registers out. Three rounds measure again.

The first try in run 10 created the buffers with odb calls. Timing did not
see them until the constraints were read again, so each round judged the
same early registers, and nine buffers ended up between the ``clk_core``
port and the root buffer: every register moved 0.96 ns later and the spread
stayed. The buffers now go in with ``insert_buffer``, which updates the
timer, and a cell on the port's net is never delayed.

Run 11 then hung ``u_lb_l0`` and ``u_lb_l2`` at a lead of 0.23 ns against
a goal of 0, because no tap near them was late enough. Their address paths
from ``u_coord`` missed setup by 0.33 ns at global routing::

   final |  7 | 122 | 291 | 0 | 78 | +0.1% | -0.332 | -49.9 | -1.9 | 13 | u_linebuf_l/left.u_lb_l2/u_macro/A_ADDR[7]
   [WARNING RSZ-0062] Unable to repair all setup violations.

Each SRAM whose lead exceeds its goal by more than half a buffer now gets
delay buffers ahead of its own clock buffer (8 in run 12), which brought
both to 0.02 ns.

Results
-------

``4_clock_tree.txt`` of run 12, slow corner unless named:

=====================================  ====================  ====================
figure                                 as built              after the stage
=====================================  ====================  ====================
registers, least to greatest           3.447 to 4.053 ns     3.470 to 4.093 ns
registers, 1% to 99%                   3.564 to 3.964 ns     3.726 to 3.976 ns
branch means, 19 branches              3.641 to 3.972 ns     3.737 to 3.972 ns
registers at fast, 1% to 99%           1.792 to 2.177 ns     1.882 to 2.176 ns
branch means at fast                   1.850 to 2.070 ns     1.920 to 2.098 ns
insertion mean                                               3.802 ns, 1.980 ns at fast
largest register clock-pin slew                              0.138 ns
SRAM lead over the register mean                             -0.010 to 0.955 ns
setup after repair                                           +0.005 ns
hold after repair                                            +0.050 ns
=====================================  ====================  ====================

The balancing narrows the bulk of the registers (1% to 99%) from 0.40 to
0.25 ns and the branch means from 0.33 to 0.24 ns. The least-to-greatest
spread does not shrink, because the latest registers, in the north-west
corner farthest from the root, and a few early single registers under cells
whose other registers are late, are outside its reach. Delay buffers take
165 cells.
