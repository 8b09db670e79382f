Placement from a clean checkout
===============================

This run took commit d24e945 (the RTL at 24 disparities with the split cost
and top-down stages, and the flow of run 04) from a fresh checkout through
detailed placement, so that the README's figures come from committed files
alone. It repeats run 04 on the same RTL and scripts, apart from the
scheduler fix of the next commit, which was not yet in.

Synthesis gave 42,157 logic cells (ABC buffers apart), 8,211 flops and
0.702 mm2 of cell area. Every floorplan and scan check passed::

   check_floorplan: PASS utilization    51.9% (cells 944891 um2, macros 2331256 um2, core 3102.7 x 2071.4 um less keep-out)
   check_floorplan: PASS outline        core aspect 1.50, about 3:2
   check_floorplan: PASS scan           8 chains of 1017 to 1018 flops, 8142 scan flops

The slow corner met setup with the implementation constraints, and the
worst paths were the line-buffer write buffers fed from ``cfg_enable`` and
the top-down neighbour stage::

   Placed timing: setup WNS 0.234 ns, TNS 0.00 ns
   Placed timing: hold WNS -0.664 ns (ideal clocks)

The sign-off command's early run on ``3_place.odb`` passed sdc (23 items),
constrained (19) and exceptions (3) in both modes, and noted that the two
resets are timed by ``set_max_delay`` alone. The lock check was not
applicable in that checkout, which had no locked limits beside it.

=================================  ===============  ===============
figure                             run 04           run 05
=================================  ===============  ===============
logic cells after synthesis        42,353           42,157
utilization after placement        51.9%            51.9%
setup WNS, implementation          +0.228 ns        +0.234 ns
hold WNS, ideal clocks             -0.665 ns        -0.664 ns
global placement                   657 s            855 s
=================================  ===============  ===============

Hold, the clock tree and global routing were not run. Global placement ran
beside a mutant run on other cores, which explains its longer time.
