Clock trees, SRAM leads and the reset bound
===========================================

This run took the RTL with the overrun fix (commit c4906a3) and the
constraints of commit 295678e from synthesis through the clock trees. It
follows a trial on the placement of run 05, whose tree timed the design at
-1.95 ns and showed two constraint faults and a lead that hurt the line
buffers.

Trial
-----

The stock tree builder put buffers every 100 um and gave 17 to 18 levels on
the ungated register tree, because the root sits at the north edge beside
the keep-out::

   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0099]  Sinks 1937
   [INFO CTS-0102]  Path depth 17 - 18
   Clock: clk_core registers 8028, arrival at slow mean 4.285 ns, from 3.949 to 4.679 ns

Four trees built from the same placement, without repair, gave these register
arrivals at the slow corner. Balancing levels across the clock gates changed
nothing, and 300 um widened the spread, so the flow uses 200 um.

=====================  ===========  ============  ========
buffer distance        mean (ns)    spread (ns)   buffers
=====================  ===========  ============  ========
100 um                 4.29         0.73          not counted
150 um                 4.17         0.63          2,400
200 um                 3.81         0.58          2,308
300 um, with buf_16    3.41         0.82          2,249
=====================  ===========  ============  ========

With every SRAM led by about 0.8 ns, the repaired tree missed setup by
1.95 ns on 1,373 endpoints. All but 68 were reset pins::

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: u_ingress_l/beat[8]$_DFFE_PN0P_
                            4.255    8.240 ^ input external delay
                                    10.232   data arrival time
                            8.510    8.510   max_delay
                                    -1.950   slack (VIOLATED)

The reset port's input delay counts from the mean register arrival (3.985 ns),
which ``set_max_delay -ignore_clock_latency`` keeps in the arrival but not in
the required time, so the bound left 0.27 ns on chip. The bound now adds the
half-period input delay and the latest mean arrival, which leaves one period
on chip. Before the tree the arrival is zero and the bound is unchanged.

The next 14 endpoints were clock gate test enables, fed from ``test_mode``
with half a period of input delay against gates that sit early in the tree
(-1.38 ns at ``u_linebuf_l/u_gate``). ``test_mode`` is static in both timed
modes, so the implementation constraints now hold it low.

The rest were line-buffer addresses (-0.43 ns at ``u_lb_l0``), which the
0.8 ns lead took from paths that had 0.6 ns at placement. The SRAM slacks at
placement with ideal clocks showed why one lead can't serve all 16:

=============================  ===========  ==========  =========
SRAMs                          into (ns)    read (ns)   hold (ns)
=============================  ===========  ==========  =========
``u_lb_l0..3``                 0.57-0.76    0.89-1.07   -0.52
``u_lb_r0..3``                 1.11-1.43    0.87-1.11   -0.39
``u_cen_l``, ``u_cen_r``       3.98-4.46    0.99-1.01   -0.67
``u_ofs``                      4.12         0.43        -0.39
``u_td0..4``                   4.92-5.98    0.75-1.12   -0.60
=============================  ===========  ==========  =========

The clock script now gives each SRAM the lead that splits its setup slack
evenly between its input and read paths, from zero up to 0.9 ns, and leaves
the rest of the hold to repair.

Run 07
------

Synthesis of the fixed RTL gave the outline that the specification derives
(core 3102.24 x 2071.44 um). Placement met setup by 0.365 ns with the
implementation constraints, and the scan chains came out as before::

   Scan: 8028 clk_core flops, 114 clk_ctrl flops
   Scan: chain 7 has 1018 flops (114 on clk_ctrl ahead of a lockup latch)
   check_floorplan: PASS scan           8 chains of 1017 to 1018 flops, 8142 scan flops

The tree (``4_clock_tree.txt``)::

   clk_core slow  registers  8028  insertion mean 3.771 ns  min 3.450  max 4.174  spread 0.723 ns
   clk_core slow  SRAM clock lead over the register mean from -0.010 to 1.056 ns
   clk_ctrl slow  registers   115  insertion mean 3.795 ns  min 3.785  max 3.806  spread 0.021 ns
   clk_core fast  registers  8028  insertion mean 1.971 ns  min 1.729  max 2.427  spread 0.699 ns
   clk_core fast  SRAM clock lead over the register mean from 0.037 to 0.452 ns
   clk_ctrl fast  registers   115  insertion mean 1.935 ns  min 1.922  max 1.948  spread 0.026 ns

The line buffers and the census memories settled at leads of 0 to 0.27 ns,
``u_ofs`` and the top-down memories at 0.91 to 1.06 ns. Twenty ``buf_2`` at
the ``clk_ctrl`` root brought its registers to the ``clk_core`` mean.

==============================  =================  ================
figure                          trial (run 05)     run 07
==============================  =================  ================
setup WNS before repair         -2.893 ns          +0.101 ns
hold WNS before repair          -0.360 ns          -0.738 ns
setup WNS after repair          -1.950 ns          -0.056 ns
setup TNS after repair          -2202.57 ns        -0.11 ns
hold WNS after repair           +0.049 ns          +0.048 ns
hold buffers                    781                443
==============================  =================  ================

The hold-share check read 456 buffers named ``hold<N>`` on ``4_cts.odb``,
0.73% of the cell area. The spread of 0.72 ns comes from the gated branches,
which the tree builder doesn't balance against the ungated one; it was not
reduced in this run.
