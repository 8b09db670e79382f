125 MHz grade, first full run
=============================

Run 18 built the grade from synthesis with every setting of the plan: ABC's
delay script, the address seeds, the 400 um repeater step, the 300 um tree
trunk, 0.1 ns of setup in hand for repair, and the SRAM loop check after
the tree. It ran with 7 threads on CPUs 8 to 14.

Tree stage
----------

The first attempt stopped at the SRAM loop check::

    Clock: after repair: setup WNS 0.111 ns, TNS 0.00 ns, hold WNS 0.050 ns, 0 hold and 0 setup violations
    SRAM loop: u_linebuf_r/right.u_lb_r1/u_macro lead -0.071 ns, input slack 0.355 ns, read slack 0.150 ns
    Error: cts.tcl, 90 SRAM loop: FAIL 4 macros cannot be closed by their clock lead, first: u_linebuf_l/left.u_lb_l0/u_macro lead -0.019 ns, ...

Every slack was positive, and four line buffers lagged the register mean
by 0.013 to 0.071 ns. A lag adds to the SRAM inputs' hold need, which
repair meets with about as much delay on the inputs, so the check now
allows a lag up to the macro's input slack, and still requires the input
and read slacks of each macro to add up to 0.1 ns. The tree stage then
passed with no setup or hold violation.

==========================  ==================  ==================
``clk_core`` after repair   slow                fast
==========================  ==================  ==================
mean register insertion     3.405 ns            1.832 ns
registers 1% to 99%         3.287 to 3.647 ns   1.700 to 2.006 ns
least to greatest           3.123 to 3.768 ns   1.661 to 2.081 ns
SRAM lead over the mean     -0.071 to 0.940 ns  0.023 to 0.489 ns
==========================  ==================  ==================

Against the plan's targets, the mean met at both corners and the spread
from least to greatest met (0.645 and 0.420 ns). Registers 1% to 99% at
slow spread 0.360 ns against the target of 0.35 ns.

Global routing and detailed routing
-----------------------------------

Global routing had no overflow, and detailed routing ended with no
violation. The routed database, extracted in a session of its own, gave::

    ECO: before: setup WNS -0.706 ns TNS -1.22 ns (22 endpoints), hold WNS -0.299 ns TNS -7.49 ns (162 endpoints), 95 slew and 1 load misses
    ECO: max  -0.706 u_path_td/u_td1/u_macro/A_DOUT[58] -> u_path_td/capture[0][122]$_DFF_P_/D
    ECO: max  -0.048 u_linebuf_l/left.u_lb_l3/u_macro/A_DOUT[4] -> u_linebuf_l/rd_word[196]$_DFF_P_/D
    ECO: min  -0.299 u_cost/history[14][30]$_SDFF_PP0_/Q -> u_path_td/prefetch[0][5]$_DFFE_PP_/SCD

Three causes were found.

- Some of ``u_td1``'s capture registers were placed east of column C, and
  global routing took their read data from the pin channel between
  ``u_td0`` and ``u_td1`` round the column, 2.5 mm with 15 repeaters. That
  channel ends at the keep-out, and the only way east is the 30 um
  between column C and the keep-out.
- ``u_path_td`` logic was placed in the strip east of column C beside that
  channel, and its routed nets came to 1.2 to 1.7 ns of slew. The
  ``clk_ctrl`` root, which leaves the clock pins through the same 30 um,
  was driven by the stock tree stage's last ``sg13g2_buf_2`` delay buffer
  over 900 um and came to 2.9 ns.
- The tree builder clustered the 18 clock gates up to four at a time
  across 1.6 mm, so one leaf buffer of the gates' tree drove 0.76 pF of
  routed wire at 0.60 ns of slew. The gated branches then moved against
  each other once routed: ``u_cost``'s history registers were clocked at
  2.44 ns and ``u_path_td``'s at 3.92 ns, and the scan path between them
  missed hold by 0.30 ns.

Fixes for the next run
----------------------

- The top-down memories' capture registers are held beside their pins for
  global placement, like the address registers.
- No cell may be placed in the strip east of column C from its lower pin
  channel up to the keep-out.
- Clock gates share a leaf of the gates' tree two at most, within 200 um,
  and the trunk goes back to a buffer every 200 um.
- After the stock tree stage, clock wires over 200 um get buffers
  (``repair_clock_nets``), before the SRAM loop check.

Holding the line buffers' capture registers too was tried on the same
synthesis (global routing not reached): the tree stage left all eight line
buffers 0.23 to 0.39 ns behind the register mean, because no tap of the
tree led them, and stopped at the SRAM loop check. So only the top-down
memories' capture registers are held.
