Placement at 24 disparities
===========================

The top level now sets ``DISPARITIES`` to 24, and the flow takes that value
as it stands. Synthesis gave 42,353 logic cells (2,722 ABC buffers apart),
8,211 flops and 0.704 mm2, and the outline shrank to match::

   Outline: logic cells 703762 um2, 8211 flops (+119189 um2 for scan)
   Outline: core 3103.68 x 2071.44 um, expected utilization 53.9%
   Macros: columns A1 10.08, A2 874.56, C 1958.88, A2-C gap 299.84 um

After detailed placement, 235 endpoints missed setup in the implementation
constraints, all of them scan enables in ``u_census_r`` at the end of the
``scan_en`` buffer tree (-0.192 ns). One resize cleared them::

   [INFO RSZ-0094] Found 235 endpoints with setup violations.
   worst slack max 0.228

Those paths exist only because the implementation constraints time
``scan_en`` at the functional period with half of it outside the block. The
functional constraints hold ``scan_en`` low, and with them the slow corner
shows +0.426 ns. The worst functional paths are the ``u_ofs`` read into
``u_coord/ofs_rdata`` (2 to 3 cells, +0.43 ns), the left-to-right update in
``u_path_lr`` from ``tree_group`` to ``neighbour`` (34 to 42 levels,
+0.48 ns) and the top-down update in ``u_path_td`` (35 levels, +0.53 ns).

The line-buffer address stage, from ``u_coord/row_sum`` to the ``A_ADDR``
pins of ``u_lb_*``, has +0.57 ns with ideal clocks. The clock plan clocks
the macros about 0.5 ns early, which leaves this stage with little margin
after the tree. The other SRAM inputs have 6 ns or more, the disparity
outputs 2.7 ns, the camera inputs 1.5 ns and the AXI4-Lite ports 7.1 ns.

==============================  ===============  ===============
figure                          run 03           run 04
==============================  ===============  ===============
disparities                     32               24
logic cells after synthesis     44,328           42,353
core (um)                       3128.2 x 2086.6  3103.7 x 2071.4
utilization after placement     51.9%            51.9%
setup WNS, implementation       +0.088 ns        +0.228 ns
setup WNS, functional           not measured     +0.426 ns
hold WNS, ideal clocks          -0.660 ns        -0.665 ns
scan chains                     1,073 to 1,074   1,017 to 1,018
global placement                587 s            657 s
place stage                     823 s            935 s
==============================  ===============  ===============

Every floorplan and scan check passed, the damaged copy failed the check as
intended, and the sign-off command's early run on ``3_place.odb`` passed
lock, sdc, constrained and exceptions. Hold, the clock tree and global
routing were not run.
