Placement after the split update stages
=======================================

This run took the RTL with the cost and top-down update stages split, still
at 32 disparities, because the flow then passed ``DISPARITIES 32`` to
synthesis. The top level has since set its own value to 24, and the flow no
longer overrides it, so this is the last run at 32.

Synthesis gave 44,328 logic cells (2,858 ABC buffers apart) and 8,660 flops.
The outline grew slightly::

   Outline: core 3128.16 x 2086.56 um, expected utilization 54.0%
   Macros: columns A1 10.08, A2 874.56, C 1983.36, A2-C gap 324.32 um

Setup met at the slow corner after the repair, and all checks passed::

   worst slack max 0.088
   tns max 0.000

The split removed the deep ``u_cost`` and ``u_path_td`` paths of run 02. The
worst paths now run from the control register ``u_csr/act_p1`` into
``u_path_td/neighbour`` (35 to 36 levels, +0.088 ns), and from
``u_coord/row_sum`` to the line buffers' ``A_ADDR`` pins (46 to 49 levels,
+0.21 ns). The second group is the address stage that drives the SRAM
inputs directly. Its slack is taken with ideal clocks, and the clock plan
clocks the macros about 0.5 ns ahead of the register leaves, which will
take that much from it once the tree is built.

==============================  ===============  ===============
figure                          run 02           run 03
==============================  ===============  ===============
logic cells after synthesis     44,292           44,328
flops after synthesis           8,382            8,660
utilization after placement     52.2%            51.9%
setup WNS, slow corner          -0.028 ns        +0.088 ns
setup TNS, slow corner          -0.04 ns         0.00 ns
hold WNS, ideal clocks          -0.661 ns        -0.660 ns
scan chains                     1,039 to 1,040   1,073 to 1,074
global placement                410 s            587 s
place stage                     650 s            823 s
==============================  ===============  ===============

The early sign-off run on ``3_place.odb`` passed. Hold, the clock tree and
global routing were not run.
