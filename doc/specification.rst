Pterosaur-SGM engine specification
===================================

The engine takes two 640 x 480 rolling-shutter camera streams, rectifies each
row with a quadratic source track and a per-row pose offset, applies a 7 x 7
census transform, and computes one disparity a pixel by semi-global matching
along the left-to-right and top-down paths. It is the block ``sgm_engine``,
hardened flat in IHP SG13G2 at 117.5 MHz (8.51 ns). The ports and registers
are specified in the interface specification; this document is the plan of
the inside, and the reference model (``model/sgm_model.py``) is its
executable form.

The sizing parameter ``DISPARITIES`` (D) is 24 or 32 and is a parameter of
the top level. The engine handles G = D/8 groups of 8 disparities, one group
a cycle, so a pixel slot lasts S = G + 1 core cycles. The first synthesis of
the full RTL gave 51,565 logic cells at D = 32 (run 01); after the wide
registers were clock-gated and the long stages split, D was set to the value
whose cell count comes nearest the planned 30,000 cells:

=====  ===========  ===============================================
D      logic cells  run
=====  ===========  ===============================================
32     44,328       run 03, after the cost and top-down stage split
24     42,157       run 05, the placed run from a clean checkout
=====  ===========  ===============================================

The counts are from the flow's hierarchical synthesis against the slow
Liberty, without the buffers that ABC adds and without the tie cells that the floorplan later gives each flop that has no
reset. Both lie above the plan, mostly in the census and cost units, so D is
24 (G = 3, S = 4). The figures below are given at D = 24 and, where the plan
quoted them, at D = 32.

Throughput
----------

One disparity leaves every S cycles. At D = 24 that is 34.04 ns a pixel, or
29.4 Mpixel/s, and at D = 32 42.55 ns, or 23.5 Mpixel/s, against the
18.43 Mpixel/s that two 640 x 480 cameras need at 60 fps. Rows follow each
other with no empty slot when the frame width is a multiple of 80 pixels, so
a 640-pixel row takes exactly W x S cycles: 2,560 cycles (21.79 us) at D = 24
and 3,200 (27.23 us) at D = 32. At other widths a row step takes
(W + 3) x S cycles. A frame takes H + 3 row steps and the empty slots
before the next frame (see Row steps). Frames start (H + 3) x W x S + 36
cycles apart at D = 24 (+ 40 at D = 32) when W is a multiple of 80, which is
1,236,516 cycles (10.52 ms) at 640 x 480 and D = 24, inside the 16.67 ms of
a 60 fps frame. At other widths the extra is 24 cycles (25 at D = 32) on top
of H + 3 row steps of (W + 3) x S cycles.

The row period must therefore be at least one row step, W x S core cycles
when W is a multiple of 80 and (W + 3) x S otherwise, and the frame period at
least the frame's time, both averaged over the line buffer's spare rows.
Standard 640 x 480 timing at 60 fps gives 31.78 us (3,734 cycles) a row. A
sensor that delivers rows faster than that on average overruns the ring (see
Overrun).

The throughput figure ``cycles_per_disparity`` is measured on the engine, not
the camera: both cameras deliver rows slightly faster than the engine
consumes them, and the figure is the number of cycles from the first to the
last disparity of at least four whole rows in steady state, divided by the
number of disparities between them. The goal is at most 5, and S = 4 at
D = 24.

Function
--------

This section defines every output bit. Integer division rounds toward minus
infinity, ``>>`` is an arithmetic shift, and a pixel is an unsigned 8-bit
value.

Line buffer
~~~~~~~~~~~

Each camera delivers rows of W pixels as W/2 beats of two pixels
(``tdata[7:0]`` at the even column, ``tdata[15:8]`` at the odd one). Row r
of the frame is stored in ring slot ``s = (b + r) mod 24`` of its camera's
24-row ring, where b is the slot of the frame's row 0 (the ring continues
across frames). b is the slot after the last row stored of the frame before,
whole or cut short. The slot selects the bank by its parity, and the column
parity selects the other bank bit:

===================  ==========================================
item                 value
===================  ==========================================
bank                 ``2 x (s mod 2) + (x mod 2)``
word address         ``40 x (s div 2) + (x div 16)``
byte in the word     ``(x div 2) mod 8``, at bits ``8k+7 : 8k``
===================  ==========================================

A bank thus holds 12 rows x 320 columns of one parity pair, 8 pixels a word,
in 480 of its 512 words.

Source track
~~~~~~~~~~~~

For each camera c the configuration holds six signed 32-bit coefficients in
Q15.16 (16 fraction bits): ``X0``, ``X1``, ``X2``, ``Y0``, ``Y1``, ``Y2``.
The track of output row y is run by forward differences along the row, with
32-bit wrap-around:

.. code-block:: text

   ax(0) = X0        dx(0) = X1        ax(x+1) = ax(x) + dx(x)   dx(x+1) = dx(x) + X2
   ay(0) = Y0        dy(0) = Y1        ay(x+1) = ay(x) + dy(x)   dy(x+1) = dy(x) + Y2

The pose offset ``o`` of camera c for row y is entry y of the offset table
(bits 15:0 for the left camera, 31:16 for the right), a signed value with 4
fraction bits. Row y of every frame reads entry y; entries H to 511 are not
used. The source position in 1/16 pixel is then:

.. code-block:: text

   sx = ax >> 12                       (signed, 1/16 pixel)
   sy = 16 y + (ay >> 12) + o          (signed, 1/16 pixel)
   xi = sx >> 4    fx = sx mod 16
   yi = sy >> 4    fy = sy mod 16

The identity track is X1 = 65,536 with every other coefficient and every
offset zero.

Clamping
~~~~~~~~

Output row y may read source rows from ``lo = max(0, y - 7)`` to
``hi = min(H - 1, y + 8)``. A position outside the frame or outside that
window is clamped, and its fraction is then zero:

* ``xi < 0`` gives ``xi = 0, fx = 0``; ``xi >= W - 1`` gives ``xi = W - 1, fx = 0``.
* ``yi < lo`` gives ``yi = lo, fy = 0``; ``yi >= hi`` gives ``yi = hi, fy = 0``.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

With ``p00 = src(yi, xi)``, ``p01 = src(yi, xi + 1)``, ``p10 = src(yi + 1, xi)``
and ``p11 = src(yi + 1, xi + 1)``:

.. code-block:: text

   h0 = p00 (16 - fx) + p01 fx          (12 bits)
   h1 = p10 (16 - fx) + p11 fx
   v  = h0 (16 - fy) + h1 fy            (16 bits)
   rect(x, y) = (v + 128) >> 8          (8 bits)

A neighbour whose weight is zero does not affect the result, so the pixel
beyond the last column or row is never needed.

Census
~~~~~~

The census descriptor of pixel (x, y) compares the 48 neighbours of its
7 x 7 window in the rectified image with the centre. A neighbour at
``(x + i, y + j)`` with ``-3 <= i, j <= 3`` gives a bit that is 1 when it is
inside the frame and strictly less than the centre, and 0 otherwise. The
bits are packed in raster order with ``(i, j) = (-3, -3)`` in bit 47 and
``(3, 3)`` in bit 0, skipping the centre. The order is internal: only
Hamming distances leave the engine.

Matching cost
~~~~~~~~~~~~~

For disparity d from 0 to D - 1:

.. code-block:: text

   C(x, y, d) = popcount(DL(x, y) xor DR(x - d, y))

where DL and DR are the left and right descriptors, and ``DR(x - d, y)`` is
zero when ``x - d < 0``. C lies between 0 and 48.

Path aggregation
~~~~~~~~~~~~~~~~

Both paths use the same recurrence, with the penalties P1 and P2 (8 bits
each) and a previous cost vector ``Lp``:

.. code-block:: text

   m    = min over k of Lp(k)
   t(d) = min( Lp(d), Lp(d-1) + P1, Lp(d+1) + P1, m + P2 )   terms outside 0..D-1 left out
   L(d) = min( 255, C(d) + t(d) - m )

The left-to-right path ``Llr(x, y)`` takes ``Lp = Llr(x - 1, y)`` and starts
with ``Llr(0, y, d) = C(0, y, d)``. The top-down path ``Ltd(x, y)`` takes
``Lp = Ltd(x, y - 1)`` and starts with ``Ltd(x, 0, d) = C(x, 0, d)``.

Winner and output word
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Sum(d) = Llr(x, y, d) + Ltd(x, y, d)                   (9 bits)
   disparity = the smallest d with Sum(d) = min Sum
   cost      = min(255, min Sum)
   valid     = 3 <= y <= H - 4  and  D + 2 <= x <= W - 4

The valid flag marks pixels whose census windows, on both sides and for every
disparity, lie inside the frame. The output word is ``disparity`` in bits
5:0, ``valid`` in bit 6, ``cost`` in bits 14:7 and zero in bit 15.

Units and pipeline
------------------

================  ===================  ==============================================================  ===========================
unit              module               function                                                        storage
================  ===================  ==============================================================  ===========================
ingress           ``sgm_ingress`` x2   stream input, frame and row counts, packs eight pixels of one    one-word write buffer
                                       row and column parity into a word, ring admission
line buffer       ``sgm_linebuf`` x2   24-row ring in four banks, bank arbitration                     ``u_lb_l0..3``, ``u_lb_r0..3``
coordinates       ``sgm_coord``        row scheduler, source tracks, offset table, bank addresses      ``u_ofs``
gather            ``sgm_gather``       reads the 2 x 2 neighbourhood, byte select and parity swap
resampler         ``sgm_resample`` x2  bilinear interpolation
census            ``sgm_census`` x2    census row ring, 7 x 7 window, descriptor                       ``u_cen_l``, ``u_cen_r``
cost              ``sgm_cost``         right-descriptor history, 8 Hamming costs a cycle
left-to-right     ``sgm_path_lr``      left-to-right recurrence in registers
top-down          ``sgm_path_td``      top-down recurrence against the previous row                     ``u_td0..4``
winner            ``sgm_wta``          sum, running minimum, output buffer and stream, stall           
control           ``sgm_csr``          AXI4-Lite slave, register file, offset-table port, interrupt
================  ===================  ==============================================================  ===========================

The wrappers ``sgm_sram_512x64`` and ``sgm_sram_512x32`` hold the kit SRAMs
with the BIST port tied off, ``A_BIST_EN`` low and ``A_DLY`` high.
``sgm_clock_gate`` holds ``sg13g2_slgcp_1``, whose test enable is
``test_mode``. ``sgm_reset_sync`` holds each reset synchronizer.

Row steps
~~~~~~~~~

The scheduler runs a frame as H + 3 row steps. Step t gathers and rectifies
output row t (for t < H) and computes census, costs, paths and the output for
row t - 3 (for t >= 3). Steps H to H + 2 gather nothing: their rectified rows
lie below the frame and are masked by the census. Steps 0 to 2 produce no
output. Each step issues W pixel slots, one slot every S cycles.

Step t with t < H starts only when both cameras have written every source
row up to ``min(t + 9, H - 1)`` of the frame. That is one row more than the
step reads, so that a step which ends an abandoned frame is always ready. Steps H and beyond start
without waiting. Between the last slot of a frame and the first slot of the
next, 9 slots at D = 24 (8 at D = 32) stay empty while the pipeline drains,
and the next frame's first step then starts under the same rules.

The top-down path reads and writes its memory on a fixed cadence (see Memories),
which only holds if a new row starts either in the slot straight after the
previous row's last slot or at least three slots later. The back-to-back
start is allowed only when W x G is a multiple of 5, which for D = 24 or 32
means W is a multiple of 80. For any other width, and whenever the next step
is not ready in the slot right after the last one, the scheduler leaves at
least three empty slots. In that time every top-down write of the previous
row completes.

Slot schedule
~~~~~~~~~~~~~

Within a slot, cycle 0 issues the gather read of all eight line-buffer
banks. Ingress writes use the other cycles. The cost unit delivers group g of
a pixel's costs in cycle g, g = 0 to G - 1, and cycle G is spare.

The left-to-right path computes the 8 new costs of group g in one cycle and
registers them; the next cycle reduces a group by a 3-level compare tree.
The update of the last group and the minimum over all D disparities complete
in two cycles, because the next pixel's first group needs that minimum one
slot later.

The top-down path reads the previous row's word ``w = G x + g`` in cycle g of
pixel x's slot, and writes the new word back to the same address a fixed
delay later. Word w lives in macro ``w mod 5`` at address ``w div 5``. With
the cadence unbroken a read and a write never meet in one macro for the
delays 8, 9 and 11 at D = 24 and 32, for every width under the rule of Row
steps. The RTL writes 9 cycles after the read (parameter ``TD_WRITE_DELAY``
of ``sgm_path_td``; 11 is also legal, and 8 only at D = 24, because the
update takes two stages). The minimum of the previous
row is computed from the prefetched words, so this path has no recurrence
inside a row.

Rectification latency
~~~~~~~~~~~~~~~~~~~~~

From the edge on which ``u_ofs`` samples its address to the register that
holds the interpolated pixel takes at most 6 cycles, so the offset ring and
the census window stay in step:

=====  ==========================================================================
edge   stage
=====  ==========================================================================
0      ``u_ofs`` samples the entry address
1      offset captured in a register beside ``u_ofs``
2      source row plus offset, clamp and bank word addresses, driven straight onto
       the line-buffer ``A_ADDR`` pins; the macro's input latch is the stage register
3      line-buffer words captured beside each macro
4      byte select and parity swap, registered at the resampler
5      horizontal interpolation
6      vertical interpolation
=====  ==========================================================================

A register between the address logic and ``A_ADDR`` would add a seventh
cycle. If stage 2 does not close, the two interpolation stages merge, with
the weights computed a stage earlier.

Stall
~~~~~

A low ``disp_tready`` stalls the engine: when the output buffer cannot take
the pixels in flight, the run enable falls and every pipeline register,
scheduler counter and macro access from the coordinate generator to the
output holds, top-down reads and writes together. The pipeline clock is
gated by the run enable through ``sgm_clock_gate``. The ingress units and the
register file keep running, so the ring absorbs the stall in its spare rows.

Overrun
~~~~~~~

An ingress unit admits row r of its frame only when the ring slot that it
takes holds no row that the scheduler still needs. Output row y needs source
rows ``y - 7`` to ``y + 8`` and waits for row ``y + 9``; after the last
gathering step of a frame, no row of that frame is needed. A camera may
therefore run up to 16 rows ahead of the row being gathered.

When a camera's row finds no free slot, or a start of frame arrives before
the last beat (TLAST) of the frame's H-th row, that camera's overrun bit is
set and the frame is abandoned. If the frame is the one being processed, the scheduler finishes
the current step (or the next one, if it has already been committed),
including its output row, and ends the frame there. If the frame has not
started yet, it is dropped on both cameras, also by a camera that has not
begun it yet, and produces no output, while the frame being processed
completes. Both ingress units drop their input until
each has seen its next start of frame, and the scheduler then starts the next
frame with both cameras. An early start of frame that finds a free slot
starts that camera's next frame, so the pair stays matched. The output frame
is short: its last row ends with TLAST as usual and the next frame starts
with TUSER. A frame abandoned before its fourth step has no output row.

A start of frame can also find the slot for row 0 of the new frame still
needed. The new frame is then lost at its start. That camera's overrun bit is
set, the new frame is dropped on both cameras, also by a camera that has not
begun it yet, and produces no output, and the frame that follows it on both
cameras is the next to start. If the same start of frame arrives before the
last beat of the H-th row of the frame under way, both frames are lost.
The frame cut short is abandoned like any other short frame, at the
step under way if the scheduler is processing it, and the new frame is
dropped as above. The ingress unit reports the frame cut short one cycle
ahead of the new frame, so each loss reaches the scheduler and the other
camera as an ordinary overrun.

The two frame queues never slip against each other. The top level counts the
starts of frame of both cameras and keeps, for each frame that only one
camera has begun, whether it was taken, so ENABLE acts on the same frame of
both cameras. Each ingress unit counts the rows that its camera has sent
since its latest start of frame, and the top level records, at each start of
frame, whether the other camera had sent fewer than H/2 rows of its own
latest frame, which makes the two starts the same frame. Setting ENABLE
takes the count difference from that record, 0 or one frame either way,
with the choice made for the leading camera's latest frame. After a core
reset, a start of frame of one camera that comes before the other camera's
first is held, that is dropped without being counted, when the other camera
has sent a beat since the release or ENABLE is 0. Otherwise it is taken on
trial, and if the other camera's first beat carries no TUSER, the trial
frame is withdrawn from both ingress queues and held after all. The other
camera's first start of frame is dropped with a held one when it comes
fewer than H/2 rows later. Each ingress unit adds every frame that a flush
drops before it has begun it to the frames that it still owes, and drops
that many at their starts of frame. Each queued frame carries the size that
its ingress unit took at its start of frame, and the scheduler and the
census, cost and path units run the frame at the left camera's size. The
interface specification, section Frame pairing, gives the limits.

Memories
--------

===========================  =================================  =====================================================  ================================================
instance                     kit macro                          holds                                                  accesses a pixel slot
===========================  =================================  =====================================================  ================================================
``u_lb_l0..3``,              RM_IHPSG13_1P_512x64_c2_bm_bist    12 rows x 320 columns of one parity pair, 8 pixels      1 gather read in cycle 0; ingress writes at most
``u_lb_r0..3``                                                  a word, 480 of 512 words                               1 in 8 cycles in the other cycles
``u_ofs``                    RM_IHPSG13_1P_512x32_c2_bm_bist    offset ring, 512 rows, left offset in bits 15:0,        1 read per output row; an AXI4-Lite access waits
                                                                right in 31:16, signed with 4 fraction bits            one cycle when it meets that read
``u_cen_l``, ``u_cen_r``     RM_IHPSG13_1P_512x64_c2_bm_bist    6 rectified rows, 80 words a row, 480 words            6 reads and 1 write per 8 pixels
``u_td0..4``                 RM_IHPSG13_1P_512x64_c2_bm_bist    previous row's top-down costs, 640 x 32 x 8 bits,       G reads and G writes over the 5 macros
                                                                2,560 words
===========================  =================================  =====================================================  ================================================

The census ring stores rectified row r in slot ``r mod 6`` (the count runs
across frames) at word ``80 x slot + x div 8``, pixel ``x mod 8`` in bits
``8k+7 : 8k``. Before the 8 pixels of a word are written, the same word of
all six slots is read, so the oldest row is read before it is overwritten.

The top-down word for pixel x and group g holds ``Ltd(x, y, 8g + j)`` in bits
``8j+7 : 8j``.

The SRAM read is the slowest path of the design. At the slow corner
``A_DOUT`` follows ``A_CLK`` by 6.42 ns of the 8.51 ns period, so every read
word is captured by a register beside the macro's pins with no logic in
between. Address and data inputs need 0.7 to 1.05 ns of hold at the slow
corner and about 0.35 ns at the fast one, with a negative setup, so the clock
tree clocks the macros ahead of the register leaves. The byte masks are tied
high except on ``u_ofs``, whose masks follow the AXI4-Lite write strobes.

Clocks, resets and modes
------------------------

=============  ==============  ===========================  ==================================================
clock          port            period                       domain
=============  ==============  ===========================  ==================================================
``clk_core``   ``clk_core``    8.51 ns, 40 ns in shift      datapath, all 16 macros, camera and output streams
``clk_ctrl``   ``clk_ctrl``    17.02 ns, 40 ns in shift     AXI4-Lite protocol logic and the interrupt output
=============  ==============  ===========================  ==================================================

``clk_ctrl`` is the core clock divided by two in the chip's clock generator.
It enters at its own port, edge-aligned with every second rising edge of
``clk_core``, and the two clocks are timed together: the transfers between
them are synchronous paths with no synchronizer. The core side finds each
request from a toggle register in the control domain, and answers with a
toggle of its own, so every signal that crosses is a level that holds for a
whole cycle of the receiving clock. The integration
notes give the skew allowed between the two clock ports (100 ps), and the
constraints add it to the uncertainty between the clocks in both directions.

The control domain holds only the AXI4-Lite protocol logic and the interrupt
register. Every configuration register lives in the core domain, is written
over the synchronous path, and is read back from the same flops. Registers
that steer a frame take effect from a pending copy at the next frame start,
except the frame size, which travels with the frame (see Overrun).

Each domain has an active-low reset, ``rst_core_n`` and ``rst_ctrl_n``,
asserted asynchronously and released through its own two-stage synchronizer.
Every flop that launches into the other domain, drives an AXI4-Lite write
into ``u_ofs``, or drives an output port takes a second reset that also
asserts synchronously on its own clock, two edges after the raw reset falls,
so a reset never changes a signal that the other domain, the macro or the
chip is sampling inside its window. The ingress units take that reset as
well, and the ready and valid flops of the stream ports clear one edge
earlier, on the second edge, so that no camera beat is accepted into logic
that is already in reset. The engine's own row read of ``u_ofs``
is enabled by flops with the asynchronous reset, because a reset that cuts
it can only lose a read of an entry, never change one. The interface specification gives what each reset does and its
minimum length. In ``test_mode`` both synchronizers pass the raw reset.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` is 1, both
clock ports are driven at 25 MHz by the tester, and the clock gates pass the
clock through their test enable. ``scan_en`` is timed there against its port
budget, so its switch before and after each capture edge is checked at every
scan-enable pin.

Scan
----

Full scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, balanced
by length and stitched by placement. The few ``clk_ctrl`` flops form their
own chain or join one through a lockup latch. No chain ends on a
synchronizer's first stage. The scan ports stand in the RTL, with
``scan_out`` tied low until insertion.

Floorplan
---------

The outline is a rectangle of about 3:2 with a 350 x 350 um keep-out at the
north-east corner for the chip's PLL, which holds no cell, macro, signal or
grid metal. Its size comes from 54% utilization, counted as standard cells
and macros over the core less the keep-out. The macros cover 2.33 mm2
(15 x 150,102 um2 and 79,720 um2). The flow derives the outline from the
synthesized area, and the RTL frozen at run 09 gives the figures below.

==========================================  ======================
quantity                                    value
==========================================  ======================
logic cells after synthesis                 701,823 um2
scan flops' extra area (8,211 flops)        119,184 um2
growth for repair, clock trees and hold     30%
macros                                      2,331,256 um2
placed area                                 3,398,565 um2
core at 54%, with the keep-out              6,416,139 um2
core (3:2, snapped to sites and rows)       3102.72 x 2071.44 um
die (21 sites and 2 rows of margin)         3122.88 x 2086.56 um
==========================================  ======================

The placed area is (701,823 + 119,184) x 1.30 + 2,331,256 um2, and the core
is that area over 0.54 plus the keep-out. A 3:2 rectangle of that area is
3102.3 um wide, which clears the 3009.4 um that the three macro columns, their
gaps and the keep-out strip need, and 2068.2 um high, which clears the
1819.0 um of the two sandwich tiers and the ``u_ofs`` band. Snapping to the
0.48 um site and the 3.78 um row gives the core above.

Every macro stays R0 or MX, because its pins lie on Metal2 along one long
edge and Metal1 to Metal4 are blocked above it. Signals cross a macro only
on Metal5 and only east to west, so macro columns keep gaps of at least
60 um for the north-south routes.

=========================  ===============================================  ======================================================
region                     macros                                           logic
=========================  ===============================================  ======================================================
north-west sandwich        ``u_lb_l0``, ``u_lb_l1`` flush with the north    left ingress, bank addresses, capture and byte select
(columns A1, A2)           edge (R0); ``u_lb_l2``, ``u_lb_l3`` below (MX)   in the 140 um channel between the tiers
south-west sandwich        ``u_lb_r0``, ``u_lb_r1`` flush with the south    right ingress and gather, mirrored
                           edge (MX); ``u_lb_r2``, ``u_lb_r3`` above (R0)
west middle band           ``u_cen_l`` under ``u_lb_l2`` (R0), ``u_cen_r``  coordinates, resamplers, census windows, cost,
                           over ``u_lb_r2`` (MX), column A1; ``u_ofs`` in   left-to-right path
                           column A2 at mid-height
column C                   ``u_td0`` north (R0), ``u_td1`` (MX) and         top-down capture and write registers in two 140 um
                           ``u_td2`` (R0) back to back, ``u_td3`` (MX) and  channels, the path's core in the lower one, ``u_td4``'s
                           ``u_td4`` (R0) back to back                      registers in a third channel below it
south of column C          none                                             AXI4-Lite slave and register file
east strip                 none                                             winner and output registers beside ``disp_*``
=========================  ===============================================  ======================================================

The cameras enter on the west edge at the height of their sandwich channel.
The clock pins are on the north edge just west of the keep-out, so the tree's
trunk runs west and south from there. The disparity pins are on the east edge
below the keep-out, with a 20 um gap to it. The AXI4-Lite, interrupt, reset,
test and scan pins are on the south edge.

Power grid
----------

The grid is VDD and VSS on Metal1 rails, horizontal Metal5 straps and
vertical TopMetal1 straps, which are the block's supply pins. TopMetal2 is
the chip's. Over each SRAM a macro grid crosses its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins with Metal5 straps. Every strap stops at the
keep-out. Strap widths and pitches are sized for a static drop of at most 3%
per rail at the workload's power, which leaves Metal5 tracks between straps
for the east-west crossings over the macros. The chip's own drop adds to the
block's, so the block keeps to its share of the 3%.

Timing budgets
--------------

Setup is judged at the slow corner (1.08 V, 125 C) with 255 ps uncertainty
and 5% on-chip variation, and hold at the slow and fast corners with 40 ps.
A register-to-register stage has about 7.8 ns for clock-to-output, logic,
wire and setup, of which the scan multiplexer takes about 0.18 ns.

=================  ============  =====================  ================================================
interface          clock         external delay         left for the block
=================  ============  =====================  ================================================
camera streams     ``clk_core``  3.0 ns                 5.5 ns to the first register at the west edge
disparity stream   ``clk_core``  4.3 ns                 4.2 ns from registers in the east strip
AXI4-Lite          ``clk_ctrl``  7.7 ns                 9.3 ns of 17.02 ns
interrupt, resets  ``clk_ctrl``  50% of the period
=================  ============  =====================  ================================================

Port budgets count from the mean clock arrival at the registers, and each
port's register sits beside its pins on the common tree. The plan keeps
each within 300 ps of the mean: the closure ECO gives each group of port
registers that lies more than 200 ps from it at the slow corner a leaf
buffer of its own. The chip is given 350 ps (integration notes), and the
port skew limit is 0.5 ns. The tree
from the north-east corner to the south-west channel is about 4.3 mm long,
so its insertion delay at the slow corner, about 3 ns by estimate, is an
integration figure.

Max transition is 1.0 ns on data nets and 0.75 ns on clock nets. The
hold-and-transition ECO tightens hold uncertainty to 60 ps and data
transitions to 0.75 ns on the frozen tree and macros, so the base layout
keeps placement space beside the SRAM inputs and the port registers.

Derived sizes
-------------

==================================  ===========================================================
figure                              derivation
==================================  ===========================================================
pixel slot                          G + 1 = 4 cycles at D = 24, 5 at D = 32
row                                 W x S = 2,560 cycles = 21.79 us at 640 and D = 24
frame                               (H + 3) x W x S + 9 x S = 1,236,516 cycles = 10.52 ms
line-buffer rows in use             rows y - 7 to y + 9 = 17 of 24; 7 spare rows
line-buffer words                   12 rows x 40 words = 480 a bank
census ring                         6 rows x 80 words = 480
top-down memory                     640 x 32 x 8 bits = 2,560 words in 5 x 512; 1,920 words at D = 24
offset table                        480 entries used of 512
==================================  ===========================================================

125 MHz speed grade
-------------------

The speed grade is the same engine at 125 MHz: ``clk_core`` at 8.0 ns and
``clk_ctrl`` at 16.0 ns, with the hold uncertainty of 60 ps and the 0.75 ns
data transition limit of the B stepping from the start. Function, ports,
outline, macro places and pin places are those of the 117.5 MHz revisions.
The grade is built from source in its own flow variant (``g125``), from its
own design description (``designs/sgm_engine_125.json``), constraints
(``g125/constraints``) and flow settings (``g125/flow``), so that nothing
that the 117.5 MHz revisions read changes.

Budgets
~~~~~~~

At the slow corner a register-to-register stage has 8.0 ns less 0.255 ns of
uncertainty, the capture flop's setup (0.33 to 0.37 ns) and 5% on the clock
paths that launch and capture do not share. The table gives what each class
of path found in the grade's trials needs. Delays are at the slow corner
with the 5% late derate, so the SRAM's 6.42 to 6.56 ns access in its
Liberty counts as 6.8 ns.

==========================  ============================================  ===========================================
path                        need at the slow corner                       how it is met
==========================  ============================================  ===========================================
SRAM read to capture        6.8 ns from ``A_CLK`` to ``A_DOUT``, so       capture flop beside the pins, a buffer at
                            0.6 ns for wire and skew                      the macro for loads over 26 fF, and the
                                                                          macro clocked up to 0.9 ns early
gather address to the       49 to 57 logic levels from the ``u_coord``    the cone of each camera placed in its own
line buffer                 registers straight to ``A_ADDR``, whose       sandwich channel (see Placement), and the
                            setup in the Liberty is negative              macro's clock lead split by slack
source track stepping       32-bit forward-difference adds in             the adds stay inside ``u_coord``'s gated
                            ``u_coord``, about 40 levels                  branch, which also takes ``u_csr``'s track
                                                                          registers' paths at the branch's arrival
frame-start activation      ``u_ingress_l`` frame start through           repair of the fanout tree at placement
                            ``u_coord`` to the ``act_*`` registers of     and after global routing
                            ``u_csr``, 26 levels with a wide fanout
P1 and P2 into the top-     about 35 levels of the add and compare        ``u_path_td`` beside column C, and the
down recurrence             chain from ``u_csr/act_p1`` to                branch balance of the tree
                            ``u_path_td/neighbour``
camera ports                3.0 ns outside, 5.0 ns to the first flop      port registers at the west edge
disparity ports             4.3 ns outside, 3.7 ns from the flop          output registers in the east strip
AXI4-Lite                   7.7 ns of 16.0 ns                             registers south of column C
==========================  ============================================  ===========================================

Each SRAM's loop through its address logic and its read path is closed by
the macro's clock lead. After the tree, each macro's worst input slack and
worst read slack at the slow corner must add up to at least 0.1 ns, or no
lead can close both. A macro that lags the register mean adds the lag to
its inputs' hold need, which repair meets with about as much delay on the
inputs, so a lag must not exceed the macro's input slack. The flow stops at
the tree stage when a macro misses either.

``scan_en`` is 0 in ``func`` and switches only at the 40 ns shift clock,
where sign-off's ``shift`` mode times it against half that period. The
grade's implementation constraints therefore time it, like ``test_mode``,
from the clock edge, and its net is still buffered as a data net.

Hold is judged at both corners with 60 ps, and the flow repairs it with
50 ps more in hand at the tree stage and after global routing. The SRAM
inputs bind at the slow corner, where ``A_ADDR`` and ``A_DIN`` need 0.85 to
1.05 ns of hold (0.34 ns at the fast corner). A clock lead on the macro
subtracts from that need and a lag adds to it. On the line buffers the same
``A_ADDR`` pins are tight for setup and hold, so hold delay goes at the
start of the short address branches and not at the pin.

Placement
~~~~~~~~~

The units are placed by their data flow: each camera's ingress, line-buffer
logic and gather addresses in its sandwich channel, the census windows under
the census macros, the cost and path units in the middle band, the top-down
path beside column C and the winner in the east strip. Only the gather
address needs help from the flow. Its cone starts at 38 registers of
``u_coord`` for each camera, which global placement otherwise puts in the
middle of the die, 500 um south of the left macros. The flow finds those
registers by tracing back from the ``A_ADDR`` pins of each camera's four
line-buffer macros, holds them for global placement at the middle of those
pins, and releases them before legalization, so that the cone settles in
the channel. Registers that take an SRAM's read data (the offset words) are
not held, so that they stay by their macro.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk_core`` enters on the north edge beside the keep-out and drives 8,030
flops through 18 clock gates and 1,815 ungated leaves, and 16 SRAMs. The
tree builder makes a buffered trunk from the pin to the middle of the
register area and an H-tree below it, with leaf clusters of at most 8 flops
within 100 um and trunk buffers every 300 um. Each clock gate stands at the
middle of its registers and roots its own subtree, and the gates share a
leaf of the gates' tree two at most, within 200 um, so that no leaf net
spans the die. After the tree is built, delay buffers at the tree's branch
points bring every branch to the arrival of the latest 3% of registers, and
each SRAM is hung on the tap whose arrival leads the register mean by its
goal: half the 0.9 ns limit at first, then the lead that splits the
macro's input and read slack. An SRAM branch on a tap over 300 um away then
gets a buffer of its own beside the tap, and delay buffers that drive clock
wires over 300 um are resized to ``sg13g2_buf_8``. The channel between
``u_td0`` and ``u_td1`` is closed on the east by the keep-out, and its
wires can only come in from its west end, so every clock pin in it except
the SRAMs' is driven from a buffer at that end. Every clock buffer over
Liberty's fanout of 8 is copied onto the same input, after the tree stage
and again after global routing, where antenna diodes add loads. The clock
nets are routed on Metal4 and Metal5 only and estimated on Metal4 from the
tree stage on, so that the estimate the tree is balanced on is the one
that routing gives.

==========================  ===========  ===========
figure, ``clk_core``        slow         fast
==========================  ===========  ===========
mean register insertion     3.5 ns       1.9 ns
registers 1% to 99%         0.35 ns      0.35 ns
least to greatest           0.65 ns      0.60 ns
SRAM lead, least            -0.1 ns      -0.1 ns
SRAM lead, largest          0.9 ns       0.5 ns
==========================  ===========  ===========

The targets follow the grade's trials. On the first placement, trunk
buffers every 300 um took the mean from 3.89 to 3.63 ns at slow, and with
the address seeds the mean came to 3.42 ns with registers from 3.09 to
3.67 ns. Under 5% of variation on the paths that launch and capture do not
share, every 0.1 ns of insertion below the trunk costs about 10 ps of setup.

Transitions
~~~~~~~~~~~

The flow repairs data transitions to 70% of the 0.75 ns limit and loads to
80% of the pin limits at placement and after global routing, and breaks
every wire longer than 400 um with repeaters at placement. Routed wires on
the base revision's longest nets had about twice the resistance and five
times the capacitance of the placement estimate, so the margin is kept for
them.

Power
~~~~~

The grid and its straps are the base revision's. The integration notes give
the block 1% of the 3% static drop per rail, and the grade must keep within
that share. Sign-off judges the 3% of the specification, so the grade's
figure is compared with the 1% by hand in the integration notes. The
release revision dropped 0.18% at 66.2 mW, which scales to about 0.19% at
125 MHz.
