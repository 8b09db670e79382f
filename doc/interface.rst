Pterosaur-SGM engine interface
===============================

This document specifies what is seen at the ports and registers of
``sgm_engine``, fully enough to verify the block from. The engine's function,
which defines every output bit, is in the specification, section Function.

Ports
-----

Every port is synchronous to the clock given, except the resets. Inputs are
sampled and outputs launched on the rising edge.

Camera streams
~~~~~~~~~~~~~~

Two AXI4-Stream slaves, ``cam_l_*`` for the left camera and ``cam_r_*`` for
the right, on ``clk_core``.

==================  =====  =====  =============================================================
port                dir    bits   meaning
==================  =====  =====  =============================================================
``cam_*_tdata``     in     16     two pixels: bits 7:0 at the even column, 15:8 at the odd one
``cam_*_tvalid``    in     1      beat valid
``cam_*_tready``    out    1      high outside core reset; falls on the second edge of a reset
``cam_*_tuser``     in     1      start of frame: first beat of row 0
``cam_*_tlast``     in     1      last beat of a row
==================  =====  =====  =============================================================

A row is W/2 beats. The engine never holds a camera back: ``tready`` is high
outside reset, and a beat that cannot be stored is dropped. Beats after the
W/2-th of a row and rows after the H-th of a frame are dropped. A row that
ends early with TLAST leaves its missing pixels undefined. A beat with TUSER
starts a new frame whatever came before. Beats of a frame whose start of frame
arrives while ``CTRL.ENABLE`` is 0, and beats before the first TUSER after
reset or an abandoned frame, are dropped. A frame that the other camera has
begun already is taken or dropped as it was there (see Frame pairing).

Disparity stream
~~~~~~~~~~~~~~~~

An AXI4-Stream master on ``clk_core``.

==================  =====  =====  =============================================================
port                dir    bits   meaning
==================  =====  =====  =============================================================
``disp_tdata``      out    16     disparity in 5:0, valid flag in 6, minimum cost in 14:7, 0 in 15
``disp_tvalid``     out    1      beat valid
``disp_tready``     in     1      sink ready; low stalls the engine
``disp_tuser``      out    1      first pixel of a frame
``disp_tlast``      out    1      last pixel of a row
==================  =====  =====  =============================================================

A frame is H rows of W beats, in raster order, unless it is abandoned (see
Overrun and abandoned frames). ``tdata``, ``tuser`` and ``tlast`` hold while
``tvalid`` is high and ``tready`` low. ``disp_tvalid`` falls on the second
``clk_core`` edge after ``rst_core_n`` falls, so that it never changes inside
the sink's sampling window, and stays low until the reset is released.

AXI4-Lite slave
~~~~~~~~~~~~~~~

On ``clk_ctrl``. The slave takes one write and one read at a time; a write's
address and data may arrive in either order or together. Responses are
OKAY (``00``) or SLVERR (``10``).

====================  =====  =====  ====================================
port                  dir    bits   meaning
====================  =====  =====  ====================================
``axil_awaddr``       in     12     write address (bits 1:0 ignored)
``axil_awvalid``      in     1
``axil_awready``      out    1
``axil_wdata``        in     32
``axil_wstrb``        in     4      byte strobes
``axil_wvalid``       in     1
``axil_wready``       out    1
``axil_bresp``        out    2
``axil_bvalid``       out    1
``axil_bready``       in     1
``axil_araddr``       in     12     read address (bits 1:0 ignored)
``axil_arvalid``      in     1
``axil_arready``      out    1
``axil_rdata``        out    32
``axil_rresp``        out    2
``axil_rvalid``       out    1
``axil_rready``       in     1
``irq``               out    1      interrupt, level, high while any enabled status bit is set;
                                    follows STATUS and IRQ_EN within three ``clk_core`` cycles
====================  =====  =====  ====================================

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ==================================================================
port              dir    bits   meaning
================  =====  =====  ==================================================================
``clk_core``      in     1      core clock, 117.5 MHz
``clk_ctrl``      in     1      control clock, ``clk_core`` divided by two, edge-aligned
``rst_core_n``    in     1      core reset, active low, asynchronous assertion
``rst_ctrl_n``    in     1      control reset, active low, asynchronous assertion
``test_mode``     in     1      1 in scan test: clock gates open, reset synchronizers bypassed
``scan_en``       in     1      scan shift enable
``scan_in``       in     8      scan chain inputs
``scan_out``      out    8      scan chain outputs (undefined in functional operation)
================  =====  =====  ==================================================================

In functional operation ``test_mode`` and ``scan_en`` must be 0.

Registers
---------

Addresses are byte offsets on the AXI4-Lite port. Every register is 32 bits
and lives in the core domain. Writes honour ``axil_wstrb`` byte by byte.
A write to a read-only field, or to an address not listed, is ignored with
OKAY, and a read of an unlisted address returns 0 with OKAY. Bits outside the
listed fields read 0 and ignore writes.

=================  =========  ======  ======================================================  ==============
address            name       access  fields                                                  reset value
=================  =========  ======  ======================================================  ==============
0x000              ID         RO      engine identifier                                       0x5347_4D01
0x004              CTRL       RW      [0] ENABLE                                              0x0000_0000
0x008              STATUS     RW1C    [0] FRAME_DONE, [1] OVERRUN_L, [2] OVERRUN_R;           0x0000_0000
                                      [8] BUSY, read-only
0x00C              IRQ_EN     RW      [2:0] enables for STATUS[2:0]                            0x0000_0000
0x010              FRAME      RW, F   [9:0] WIDTH, [24:16] HEIGHT                              0x01E0_0280
0x014              PENALTY    RW, F   [7:0] P1, [15:8] P2                                      0x0000_3C0A
0x018              POSITION   RO      [8:0] ROW, [31:16] FRAMES                               0x0000_0000
0x01C              PARAM      RO      [5:0] DISPARITIES                                       D
0x020 to 0x034     TRACK_L    RW, F   X0, X1, X2, Y0, Y1, Y2 of the left camera, Q15.16       X1 = 0x0001_0000,
                                                                                              others 0
0x040 to 0x054     TRACK_R    RW, F   the same for the right camera                           as TRACK_L
0x800 to 0xFFC     OFFSET     RW      entry (address - 0x800) / 4: [15:0] left offset,        not reset
                                      [31:16] right offset, signed, 4 fraction bits
=================  =========  ======  ======================================================  ==============

Registers marked F steer a frame. A write goes to a pending copy, which is
what reads return; the engine loads the pending copies of PENALTY and the
tracks when it starts its next frame, so a write in mid-frame never changes
the current frame. FRAME travels with the frame instead: each ingress unit
takes the frame size at its own start of frame, and the engine runs the frame
at the size that the left camera's unit took, also when the frame waited in
the ring while FRAME was written again.

* WIDTH must be a multiple of 16 from 64 to 640, HEIGHT from 16 to 480. Other
  values give undefined output. Change FRAME only while both cameras are
  between frames, so that both take the same size.
* FRAME_DONE is set when the last pixel of a frame, or of an abandoned frame
  that produced any output row, has left the disparity stream. OVERRUN_L and OVERRUN_R are set when a frame
  is abandoned because of that camera (see Overrun and abandoned frames).
  Writing 1 clears a bit; a set event in the same cycle wins.
* BUSY is 1 from the first row step of a frame to its last.
* POSITION.ROW is the output row whose offset entry was read last, and
  FRAMES counts frames started since the core reset, wrapping at 65,536.
  Entry r of the offset table is read once a frame, at the start of row
  step r. A frame is counted when it reads entry 0, so FRAMES and ROW change
  on the same edge, and a pose estimator can refill entries up to ROW for
  the next frame.
* ENABLE acts on the first frame that neither camera has begun when it is
  written, and on both cameras alike. Setting it starts the engine at that
  frame, and clearing it drops that frame and the ones after it. A frame
  that either camera has begun is completed or dropped on both as it was
  begun. Setting ENABLE also pairs the cameras again from the frames they
  are in (see Frame pairing).

Where requests meet
-------------------

==========================================  ==========================================================================
requests                                    outcome
==========================================  ==========================================================================
ingress write and gather read on one        the gather read takes the cycle; the write waits in the bank's one-word
line-buffer bank                            buffer for the next free cycle, at most S - 1 cycles later, and no beat
                                            is lost
AXI4-Lite write and the engine's read of    the engine's read goes first; the AXI4-Lite write waits one cycle, or
one offset entry, in the same cycle         until a ``disp_tready`` stall that holds the engine's read ends. A row
                                            reads the entry's value from before the write
AXI4-Lite read and the engine's read of     the engine's read goes first; the AXI4-Lite read waits as a write does
the offset table
AXI4-Lite read and write at once            the order between them is free; a read of the written address returns
                                            either the old or the new value, never a mix of bytes
top-down read and write on one macro        never happen: the schedule keeps them apart (the specification, section
                                            Row steps), and an assertion checks it
write to a frame register in mid-frame      goes to the pending copy; the current frame is unchanged
==========================================  ==========================================================================

Resets
------

==============================  ==============================================================================
while                           behaviour
==============================  ==============================================================================
``rst_core_n`` low              ``cam_*_tready`` and ``disp_tvalid`` fall on the second ``clk_core`` edge
                                after ``rst_core_n`` falls and stay low. The ingress units enter reset on
                                that edge, so every beat accepted is taken. Every register returns to its
                                reset value, every frame under way is dropped, and the status clears. Every
                                AXI4-Lite access completes with SLVERR, returns 0 and changes nothing. The
                                offset table keeps its contents; its contents after power-up are undefined.
``rst_ctrl_n`` low              the AXI4-Lite ready and valid outputs and ``irq`` fall on the third ``clk_ctrl``
                                edge after ``rst_ctrl_n`` falls and stay low, and any request not
                                yet passed to the core is dropped. The core runs on with its configuration,
                                so the disparity stream is unchanged.
both low                        both of the above
after ``rst_core_n`` rises      if both cameras are between frames at the release, the first frame that
                                begins after it is taken as ENABLE says. If either camera is in a frame at
                                the release, that frame is dropped on both cameras. The next frame can be
                                dropped as well when its start of frame is the first that either camera
                                sends after the release. Every later frame, and the next frame in all other
                                cases, is taken as ENABLE says, whole and paired (see Frame pairing)
==============================  ==============================================================================

An access that is in flight when a reset arrives either completes whole or
has no effect: an offset-table or register write is made with all its
strobed bytes or not at all, and no response is given for a request that a
reset dropped. An access that has reached the core when ``rst_core_n`` falls
is answered either OKAY, with its write made, or SLVERR, whether or not its
write was made, so software must read back an entry that it wrote around a
core reset. After ``rst_ctrl_n`` alone the master must restart its
outstanding transfers.

Each reset must be held low for at least 16 ``clk_core`` cycles (8
``clk_ctrl`` cycles), with both clocks running. That covers the two-stage
synchronizer, the synchronous assertion of two ``clk_ctrl`` edges, and the
deepest pipeline and handshake that the reset clears. The first access may be presented in the first cycle after a reset is
released. After ``rst_ctrl_n`` it is held off by ``ready`` until the control
logic is out of reset and then completes normally. After ``rst_core_n``, an
access presented within the first 5 ``clk_core`` cycles after the release
may be answered SLVERR, with no effect; later ones are answered normally.
Camera beats are held off by ``tready``.

Overrun and abandoned frames
----------------------------

The row period must be at least one row step, W x S core cycles when W is a
multiple of 80 and (W + 3) x S otherwise, and the frame period at least the
frame's time, both averaged over the line buffer's spare rows. At 640 x 480
and 24 disparities that is 2,560 cycles (21.79 us) a row and 1,236,516 cycles
a frame (see the specification, section Throughput). The ring holds 24 rows, and a row's slot is free once no step
still needs the row that it holds: at the start of a frame a camera may be
23 rows ahead of the first step, and while row y is gathered it may be 16
rows ahead of it.

A camera overruns when a row's first beat finds its ring slot still needed,
or when a start of frame arrives before the last beat (TLAST) of the frame's
H-th row. The engine then
abandons the frame: it sets that camera's OVERRUN bit, finishes the current
row step and its output row, which ends with TLAST, and emits nothing more
of the frame. FRAME_DONE is set after that row. Both ingress units drop their
input until each has seen its next start of frame, so the next output frame,
which starts with TUSER, pairs the same frame of both cameras.

A start of frame whose row 0 finds its ring slot still needed also overruns.
The new frame produces no output. It is dropped on both cameras, also by a
camera that has not begun it yet, and the frame that follows it on both
cameras is the next output frame. If that start of frame also arrives before
the last beat of the H-th row of the frame under way, the frame under way is
abandoned as described above and the new frame is dropped as well. In
both cases the OVERRUN bit of the camera that sent the start of frame is set,
and a dropped frame is not counted in POSITION.FRAMES.

A low ``disp_tready`` stalls the engine without loss; the cameras keep
running, and a stall longer than the spare rows can absorb overruns.

Frame pairing
-------------

The engine pairs each start of frame of one camera with a start of frame of
the other. Two starts of frame belong to the same frame when the camera that
began first has sent fewer than H/2 rows of it (rows ended with TLAST, H from
FRAME) by the time the other camera begins. The starts of the same frame of
the two cameras must therefore be fewer than H/2 rows apart, counted in rows
of the camera ahead. This bound applies to the frames that the cameras are
in when ENABLE is set and to their first frames after a core reset. At
640 x 480 and 60 fps it is 240 rows, and cameras a few rows apart meet it
with a wide margin.

While both cameras run, the engine counts their starts of frame. A frame
that one camera has begun and the other has not is taken or dropped by the
other camera as it was by the first, whatever ENABLE holds by then, and a
frame that was dropped on both cameras before one of them began it is
dropped by that camera when it arrives. A camera can fall up to seven frames
behind the other and catch up.

Setting ENABLE pairs the cameras again from where they stand. If the latest
start of frame of either camera began the frame that the other camera is
in, the next start of frame of each camera begins a new frame. If it began a
frame that the other camera has not begun, the other camera's next start of
frame is paired with that frame, which is taken or dropped on both as it was
begun. Frames that a camera is further ahead are not kept. After a camera
has stopped and started again, or after the cameras have fallen out of line
for any other reason, clearing and setting ENABLE therefore pairs the
cameras' next frames again.

A core reset clears ENABLE, and when it is released a camera can be in a
frame that it began before the release. The engine sees this from a beat
without TUSER that comes before the camera's first start of frame. While one
camera is in such a frame, the other camera's first start of frame is
dropped, and the first camera's first start of frame is paired with it if it
comes fewer than H/2 rows later, or begins a new frame if not. A start of
frame that comes while the other camera has sent nothing since the release
is taken as ENABLE says, and is dropped after all if the other camera's next
beat carries no TUSER. The result does not depend on when ENABLE is set, and
the Resets section gives the first frame that can come out.
