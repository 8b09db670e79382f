Design review
=============

The plan was reviewed against the requirements for faults in ordinary
operation, at limits, on errors and on mode changes, and against its budgets.
A second review of the plan added the cases R1 to R5. Each row gives the
failing case, its severity, the fix now in the specification, and the test
or run that covers it. Bench runs are named by their plusargs.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - Offset lookup to interpolated pixel took 7 cycles, because the bank
       address was registered in the channel before the line buffer sampled it.
     - The address logic drives the line-buffer ``A_ADDR`` pins straight, so
       the macro's input latch is the stage register; ``u_ofs`` sits in the
       west middle band. If stage 2 misses timing, the interpolation stages
       merge.
     - RTL assertion in ``sgm_coord`` that fails when the first interpolated
       pixel of a row comes more than 6 cycles after the offset read, active in
       every bench run; stage 2 slack in the placed run record.
   * - DR2
     - medium
     - The throughput figure measured the camera (5.83 at 800 x 525 timing),
       and a sensor faster than 3,200 cycles a row overran the ring.
     - The figure counts steady-state rows with the cameras slightly ahead of
       the engine; the minimum camera row period is specified.
     - ``test=workload`` (FIGURE ``cycles_per_disparity``, overrun bits clear);
       ``test=min_period`` at a row period just above W x S cycles.
   * - DR3
     - high
     - Top-down reads and writes met in one macro when the 5-cycle cadence
       broke between rows.
     - Write delay 8, 9 or 11; a row starts in the next slot or at least three
       slots later; a stall freezes reads and writes together.
     - RTL assertion in ``sgm_path_td`` (no read and write on one macro in a
       cycle), active in every run; ``test=stalls``, ``test=min_period``.
   * - DR4
     - high
     - A reset of one domain alone made the synchronous crossings
       asynchronous, so ``u_ofs`` could take a wrong entry and the control
       domain could sample changing status.
     - Flops that launch into the other domain take a reset that also asserts
       synchronously on their own clock; an access in flight completes whole
       or has no effect; the minimum reset length includes two ``clk_ctrl``
       cycles.
     - ``test=reset_sweep``: each reset alone and both together at every
       cycle of a register and an offset-table write and read, checking the
       table, the response and the registers; ``test=resets`` in mid-traffic.
   * - DR5
     - medium
     - The offset table ignored WSTRB, so a 16-bit store of the left offset
       wrote undefined data into the right offset.
     - ``u_ofs`` bit masks follow WSTRB on AXI4-Lite writes.
     - ``test=config``: partial-strobe writes checked through the rectified
       output of both cameras; ``test=registers`` for register strobes.
   * - DR6
     - medium
     - Configuration had no consistent home across the two resets, and a
       coefficient written mid-row bent that row.
     - Every configuration register lives in the core domain and is read back
       from the same flops; frame registers load from a pending copy at the
       next frame; core-domain accesses answer SLVERR while ``rst_core_n`` is
       low.
     - ``test=config``: coefficients written mid-frame take effect at the next
       frame; ``test=resets``: ``rst_ctrl_n`` alone mid-frame leaves the
       stream unchanged, and accesses in core reset return SLVERR and change
       nothing.
   * - DR7
     - medium
     - The disparity outputs were said to lose about 3.2 ns of insertion delay
       from their budget.
     - None: port budgets count from the mean clock arrival at the registers,
       and the port registers stay within 300 ps of the mean. The insertion
       delay is an integration figure.
     - Sign-off port budgets and clock checks in both modes; insertion delay
       in the integration notes.
   * - DR8
     - medium
     - ``u_td4``'s pins faced the control logic, so its 140 signals detoured up
       to 1.2 mm.
     - A third channel under ``u_td4`` holds only its registers; the AXI4-Lite
       slave and register file move to the south edge.
     - Floorplan check of pin-edge facing; global-route congestion between
       columns A2 and C in the run record.
   * - R1
     - high
     - With a frame width whose W x G is not a multiple of 5 (W = 624 at
       G = 4), a back-to-back row start put the new row's first read and the
       previous row's late writes on one top-down macro.
     - A row starts back to back only when W x G is a multiple of 5, otherwise
       at least three empty slots after the previous row.
     - The ``sgm_path_td`` assertion in ``test=widths`` at W = 624 and 608 with
       the cameras ahead of the engine.
   * - R2
     - high
     - An overrun on one camera dropped a row that the scheduler still waited
       for, or paired one camera's frame n + 1 with the other's frame n.
     - An overrun abandons the frame after the current row step, both ingress
       units drop input until their next start of frame, and the next frame
       pairs both cameras. The short output frame is specified.
     - ``test=overrun``: a stall long enough to overrun, the short frame and
       the next frame checked against the model.
   * - R3
     - high
     - Asynchronous reset assertion could clear the ``u_ofs`` address or an
       output port's flop inside the receiver's sampling window.
     - Every flop that feeds ``u_ofs`` or an output port uses the
       synchronously asserted reset; its delay is inside the minimum reset
       length.
     - ``test=reset_sweep`` checks the table's entries whole after a reset at
       every cycle of a write; RTL simulation cannot show the analog window,
       so the structure rests on the RTL's reset connections.
   * - R4
     - medium
     - Skew between the two clock ports had no budget, although the paths
       between the clocks are synchronous.
     - The integration notes allow 100 ps between the clock ports, and the
       constraints add it to the uncertainty between the clocks, for setup and
       hold, in both directions.
     - Sign-off setup and hold in ``func`` at both corners.
   * - R5
     - medium
     - The offset table's addressing from one frame to the next was undefined.
     - Output row r of every frame reads entry r; entries H to 511 are unused;
       the POSITION register gives the current frame and row.
     - ``test=config``: four frames with different offsets in every row,
       refilled behind POSITION.ROW; ``test=min_period``: two frames.
