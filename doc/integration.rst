Integration notes
=================

These notes give what the chip must provide around ``sgm_engine`` and what it
can expect from the block. The ports and registers are in the interface
specification.

Clocks
------

``clk_ctrl`` must be ``clk_core`` divided by two, with its rising edge aligned
to every second rising edge of ``clk_core``. The block times the paths
between the two clocks as synchronous paths, so the chip must keep the skew
between the two clock ports within 100 ps in either direction. The block's
constraints add those 100 ps to the uncertainty between the clocks for setup
and hold, on top of the 255 ps and 40 ps of the specification.

The clock pins are on the north edge just west of the PLL keep-out. The clock
tree inside the block runs from there to the south-west corner, so its
insertion delay at the slow corner is large (about 3 ns by estimate before
the tree is built). The chip must balance the block's clock ports against
that figure. The measured insertion delay is given in the run record of the
clock tree.

Resets
------

Both resets are active low and asserted asynchronously. Each must be held low
for at least 16 ``clk_core`` cycles with both clocks running. The two resets
can be applied separately or together in any order. The offset table keeps
its contents through either reset and is undefined after power-up, so
software must write every entry that a frame uses.

Port timing
-----------

=================  ============  ======================  ===================
interface          clock         input delay (max/min)   output delay (max)
=================  ============  ======================  ===================
``cam_l_*``        ``clk_core``  3.0 / 0.0 ns            3.0 ns
``cam_r_*``        ``clk_core``  3.0 / 0.0 ns            3.0 ns
``disp_*``         ``clk_core``  4.3 / 0.0 ns            4.3 ns
``axil_*``         ``clk_ctrl``  7.7 / 0.0 ns            7.7 ns
``irq``            ``clk_ctrl``                          8.51 ns
test and scan      own clock     50% of the period       50% of the period
=================  ============  ======================  ===================

Port delays count from the mean clock arrival at the block's registers. The
block assumes a ``sg13g2_buf_4`` driver and a 10 fF load on every port.

Power
-----

The block's supply pins are its vertical TopMetal1 straps. TopMetal2 and the
350 x 350 um keep-out at the north-east corner belong to the chip. The
static drop inside the block is held to its share of the 3% per rail, and
the chip's own drop adds to it.

Hand-off views
--------------

The hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF at each
corner and the SDC of each mode) come from the routed database. Two revisions
are handed off: the base database at 40 ps hold uncertainty and 1.0 ns
maximum transition, and the ECO database at 60 ps and 0.75 ns. Neither is
built yet; the README lists the stage that the layout has reached.
