125 MHz grade trials
====================

Run 17 is a set of short trials of the 125 MHz grade, judged at placement,
the tree stage and global routing, before the grade's first full run. Each
trial ran the grade's constraints (8.0 / 16.0 ns, 60 ps hold uncertainty,
0.75 ns data transitions) in a flow variant of its own.

First placement
---------------

The first trial took the 117.5 MHz flow as it is, with the grade's
constraints, through the tree stage. After placement, with ideal clocks,
every failing endpoint was a left line-buffer address::

    Placed timing: setup WNS -0.249 ns, TNS -1.30 ns
      -0.249  54  u_linebuf_l  u_coord/row_sum[0][0]$_DFF_P_/Q  u_linebuf_l/left.u_lb_l0/u_macro/A_ADDR[6]

After the tree, the left line buffers missed on both sides of the macro,
and the tree stage had clocked all four of them late to split the misses::

    Clock: round 3, u_linebuf_l/left.u_lb_l0/u_macro lead -0.082 ns (goal 0.000), input slack -0.450, read slack -0.115
    Clock: round 3, u_linebuf_l/left.u_lb_l2/u_macro lead -0.287 ns (goal 0.000), input slack -0.201, read slack -0.206
    Clock: after repair: setup WNS -0.149 ns, TNS -1.30 ns, hold WNS 0.050 ns, 0 hold and 19 setup violations

The right line buffers met with 0.35 to 0.83 ns on each side. Tracing the
address cones back from the ``A_ADDR`` pins gave the cause: the right cone
sat beside its macros, and the left one 500 um south of them, because its
``u_coord`` registers were placed in the middle of the die.

============  ============  ==================  ======================  ===================
cone          cells         centroid (um)       start registers (um)    address pins, y
============  ============  ==================  ======================  ===================
left          638           (1381, 1296)        (1463, 1048)            1747 to 1888
right         553           (1335, 445)         (1384, 596)             199 to 339
============  ============  ==================  ======================  ===================

The worst placed path held a chain of 21 ``rebuffer`` cells. Removing all 25
chained ones took the worst slack from -0.249 to -0.282 ns, so the chain was
not the cause: a parallel branch of the same cone was as slow.

Address seeds
-------------

The second trial held each cone's own ``u_coord`` registers at the middle
of its address pins during global placement (``g125/flow/place_seeds.tcl``)
and released them before legalization.

==============================  ===================  ===================
figure                          first placement      with the seeds
==============================  ===================  ===================
placed WNS, ideal clocks        -0.249 ns            +0.003 ns
tree stage WNS after repair     -0.149 ns            +0.011 ns
setup violations after repair   19                   0
``u_lb_l0`` lead, input, read   -0.08, -0.45, -0.12  +0.59, +0.12, +0.61
``u_lb_l2`` lead, input, read   -0.29, -0.20, -0.21  +0.52, +0.17, +0.60
==============================  ===================  ===================

The seeds also held the 16 offset-word registers of each cone, which
capture the offset table's read data, so they were placed away from
``u_ofs``. From then on the seeds leave out registers that take an SRAM's
output.

Tree settings
-------------

On the first placement, trunk buffers every 300 um and leaf clusters up to
100 um across, in place of 200 um and 60 um, took the mean register
insertion at slow from 3.89 to 3.63 ns and the tree stage's WNS from -0.149
to -0.115 ns. With the seeds as well it came to 3.42 ns.

==========================  ==================  ==================  ==================
``clk_core`` after repair   first placement     300 um trunk        300 um and seeds
==========================  ==================  ==================  ==================
slow mean                   3.893 ns            3.628 ns            3.424 ns
slow least to greatest      3.641 to 4.399 ns   3.248 to 3.985 ns   3.085 to 3.672 ns
slow 1% to 99%              0.416 ns            0.379 ns            0.278 ns
fast mean                   2.021 ns            1.912 ns            1.837 ns
fast least to greatest      0.539 ns            0.452 ns            0.562 ns
==========================  ==================  ==================  ==================

Global routing and synthesis
----------------------------

Global routing of the seeded trial, with its repair, left::

    -0.638   8  u_path_td  scan_en  u_path_td/capture[0][47]$_DFF_P_/SCE
    -0.347  44  u_coord    u_csr/act_track_r[66]$_DFFE_PN0P_/Q  u_coord/delta_x[1][21]$_DFFE_PP_/D
    -0.115  44  u_linebuf_l  u_coord/offset_word[0]$_DFF_P_/Q  u_linebuf_l/left.u_lb_l0/u_macro/A_ADDR[8]

``scan_en`` was timed at half the 8.0 ns period in the implementation
constraints, which no mode needs, so the grade's implementation constraints
now time it from the clock edge. The source-track adds of ``u_coord`` are
32-bit forward differences, which ABC's area script had mapped as carry
chains. A synthesis trial with ABC's delay script, placed with the seeds:

==================================  ==============  ==============
figure                              area script     delay script
==================================  ==============  ==============
logic area without ABC buffers      703,327 um2     748,627 um2
logic cells without ABC buffers     42,422          40,079
``u_coord/pos_x[1][30]`` slack      +0.086 ns       +1.081 ns
``u_coord/delta_x[1][21]`` slack    +1.851 ns       +2.234 ns
``u_csr/act_p1[2]`` slack           +0.268 ns       +0.323 ns
placed WNS, ideal clocks            +0.003 ns       +0.005 ns
==================================  ==============  ==============

The grade maps with the delay script. Its worst placed paths are then the
P1 penalty registers of ``u_csr`` into the top-down recurrence
(``u_csr/act_p1[0]`` to ``u_path_td/neighbour[45]``, +0.005 ns).

Not run
-------

No trial was routed in detail or extracted, and none ran sign-off. The tree
stage's SRAM loop check (``g125/flow/sram_loops.tcl``) was run on the tree
databases of the first two trials: it fails on the first (four left line
buffers, the first ``u_lb_l0`` with lead -0.082 ns) and passes on the second.
