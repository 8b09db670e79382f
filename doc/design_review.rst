Design review
=============

The plan was reviewed against the requirements for faults in ordinary
operation, at limits, on errors and on mode changes, and against its budgets.
A second review of the plan added the cases R1 to R5, and R6 comes from a
directed bench case. Each row gives the failing case, its severity, the fix
now in the specification, and the test or run that covers it. Bench runs are
named by their plusargs.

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
       and the port registers stay within the plan's 300 ps of the mean; the
       chip is given 350 ps. The insertion delay is an integration figure.
     - Sign-off port budgets and clock checks in both modes, port skew in
       both revisions; insertion delay in the integration notes.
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
       the next frame checked against the model; a frame that the other
       camera's overrun drops and that starts with a row of one beat, after
       which the ring is filled to its last free slot.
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
   * - R6
     - high
     - A start of frame that finds no free ring slot drops the new frame on
       both cameras, but the camera that sent it also skips its following
       frame, so the next frame never starts. If the same start of frame cuts
       the running frame short, that frame is not abandoned. It runs on with
       rows that never arrive until the other camera overruns (13 of 48 rows
       in the bench), and both OVERRUN bits are set.
     - The ingress unit holds the base of a frame that finds no slot for a
       cycle, so its own flush removes it there and only the other camera
       skips that frame. A start of frame that also cuts a frame short flags
       the cut frame first, which abandons a running frame, and the new frame
       a cycle later at the position behind it.
     - ``test=overrun +then=ring_slot``: each camera fills the ring to its
       last slot with a whole frame and with one cut after 24 of 48 rows. The
       RTL of run 09 fails it.

125 MHz speed grade
-------------------

The grade's plan (the specification's section on the 125 MHz speed grade)
was worked through concrete cases before its first full run: timing budgets
per corner from the trials of run 17, the release revisions' sign-off
reports timed again at 8.0 ns, the SRAM Liberty, and the clock and power
plans. The cases G1 to G7 came from that review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The left line buffers could not be closed by any clock lead: on the
       first trial placement, input slack plus read slack at the slow corner
       was -0.41 ns on ``u_lb_l2`` and -0.57 ns on ``u_lb_l0``, and the tree
       stage clocked all four macros up to 0.29 ns late without an error.
     - Address seeds hold each camera's cone registers at its pins during
       global placement. The tree stage stops when a macro's input and read
       slacks add up to less than 0.1 ns, or it lags the register mean by
       more than its input slack.
     - Run 17 (sums +0.72 to +1.19 ns with the seeds, the check failing on
       the first trial's database); the tree stages of runs 18 to 21.
   * - G2
     - high
     - The release revisions' routed database, timed at 8.0 ns, misses by
       0.47 ns on paths that the plan's table left out: ``u_csr/act_p1`` into
       ``u_path_td/neighbour`` (about 35 levels, 0.46 ns of clock skew
       against it) and ``u_csr/act_track_l`` into ``u_coord/delta_x`` (0.64 ns
       of skew against it).
     - Rows for the P1 and P2 penalties, the frame-start activation and the
       source-track adds in the budget table. ABC's delay script maps the
       adds (1.08 ns at placement against 0.09 ns). Repair keeps 0.1 ns in
       hand at the tree stage and after global routing, and the closure ECO
       repairs on extracted parasitics.
     - Run 17 (synthesis trial); sign-off of runs 19 and 21, which still
       miss on the P1 penalty paths (-0.043 ns in run 21).
   * - G3
     - medium
     - The plan put the SRAM input hold at the fast corner and said that the
       clock lead adds to it. The Liberty gives 0.85 to 1.05 ns of hold on
       ``A_ADDR`` and ``A_DIN`` at slow and 0.34 ns at fast, and a lead
       subtracts from it.
     - The plan names the slow corner, a lead as subtracting and a lag as
       adding, and keeps any lag within the macro's input slack.
     - Hold at slow and fast in the sign-off of run 21, met with 60 ps.
   * - G4
     - medium
     - No trial combined the seeds, the long-wire repeaters and the tree
       settings, so the plan's tree targets rested on partial runs.
     - The first full run builds the grade from synthesis with every
       setting, and its tree figures are compared with the plan's.
     - Run 18 (``Seeds:`` lines, the repeater step and the 300 um tree in its
       log, tree figures in its record), and the tree changes of runs 19
       to 21.
   * - G5
     - medium
     - ``scan_en`` was timed at half of the 8.0 ns period in the
       implementation constraints: -0.64 ns at global routing of the seeded
       trial on 8,200 ``SCE`` pins, although it is static in ``func`` and
       switches at 40 ns in ``shift``.
     - The grade's implementation constraints time ``scan_en`` from the
       clock edge, as ``test_mode``. Sign-off's modes keep their budgets.
     - Global routing of runs 18 to 21 (no ``scan_en`` endpoint among the
       misses).
   * - G6
     - low
     - The plan gave about 30 levels for the gather address (49 to 57 in the
       trials), a 0.45 ns setup at ``A_ADDR`` (negative in the Liberty) and
       6.8 ns of SRAM access without saying that it is derated.
     - The figures are corrected in the plan.
     - The specification.
   * - G7
     - low
     - The grade's limits hold IR drop to 3% per rail, while the integration
       notes give the block 1%. A tighter bar in the grade's sign-off
       configuration is refused, because the locked limits already set it.
     - The grade's drop is compared with the 1% share in the integration
       notes, and the 3% stays sign-off's bar.
     - Sign-off of run 21, ``ir`` (0.14% on VDD, 0.12% on VSS).

Surviving mutants
-----------------

The sign-off draws its mutants from the RTL text, so the numbers below hold
for the default seed and the RTL after the second frame-pairing mend. The
bench catches 27 of 30 mutants and 19 of 20 in control logic.

======  =====================================================  ==========================================
mutant  change                                                 outcome
======  =====================================================  ==========================================
93      ``lead_base[3] || lead_base == 4'd0`` inverted where   caught by ``test=borders +then=enable_lead``
        a right start of frame pushes a choice in the frame
        pairing
103     a held right start of frame counted in the frame       caught by ``test=resets +seed=2
        pairing                                                +then=reset_enable``
107     the withdrawal of a right trial frame after a core     caught by ``test=resets +seed=2
        reset never made                                       +then=reset_enable``
25      the owed-frame count of ``u_ingress_r`` saturates at   no port shows it within the seven frames
        5 instead of 7                                         that the cameras may be apart
90      ``step_next < act_height`` stuck at 1 before the row   equivalent at the ports
        window update in ``sgm_coord``
8       ``test_mode`` inverted in the ``rst_n`` select of      no port shows it
        ``u_rst_core``
12      ``test_mode`` inverted at ``SCE`` of the               equivalent at the ports in ``func``; no
        ``u_resample_r`` clock gate                            RTL port shows it in test mode
======  =====================================================  ==========================================

Mutant 93 makes a right start of frame push a choice while the right camera
is behind, so a later start of frame of the right camera reads a newer
choice. The ``enable_lead`` test has the camera ahead begin one frame with
ENABLE clear and the next with it set, and clears ENABLE before the other
camera begins either; the mutant then drops on the right the frame that the
left took.

Mutant 103 counts a right start of frame that is held after a core reset,
so the count stays one frame off. While ENABLE stays 1 both cameras take
every frame and nothing shows. The ``reset_enable`` test's second trial
clears ENABLE between the cameras' starts of a later frame and sets it
again, and the mutant then drops on the right a frame that the left took.

Mutant 25 differs only when the right camera owes eight or more frames. A
camera owes a frame only when a flush drops a frame that the other camera
has begun and it has not, and it stops owing it at its own start of frame
for it, so owing eight frames needs the cameras eight starts of frame apart.
The interface allows seven (section Frame pairing). Beyond that limit the
mutant shows: with eight frames of the left camera dropped before the right
begins them, the original drops seven of the right's and pairs the next
ones, and the mutant drops five and loses the pairing. The bench does not
test behaviour that the interface leaves open, so the mutant stays a
survivor.

The census ring's memory enable inverted in ``u_cen_r`` (mutant 29 of the
draw before the port repair, no longer drawn) moves the census ring access of a slot from the cycle after the
pixel column to the S - 1 run cycles that follow it. Address, write enable
and data are registers clocked only at pixel columns, so the repeated access
reads or writes the same word with the same data. A read then reaches the
capture register one cycle later, which is still before the next pixel
column loads it into its queue, because S is at least 4. The extra read at
column 0 of a word and the repeated access between rows touch no word that a
queue loads. Before the first pixel column after reset the registers have no
reset value, so one arbitrary word can be written, but every ring row that a
step reads is written earlier in the same frame, and rows above the frame
are masked.

Mutant 90 lets the flush steps H to H + 2 load ``row_offset``, ``span`` and
the need counters. ``row_offset`` is 112 for every step from 7 on, and the
need counters have reached row H - 1 by step H - 10, because H is at least 16.
Only ``span`` changes, and with it the vertical weight and the row swap of
rectified rows H to H + 2. Those steps issue no gather read, and the census
sets no bit for a neighbour below the frame, in this frame and in the next
frame's first steps, which read the same census ring slots.

Both arguments were then put to a solver at unit scope by ``make
formal-survivors`` (see Formal checks of the surviving mutants). Each check is a
miter of the original and mutated unit with the same inputs and power-up
state, under the specification's frame sizes and D of 24 or 32, proved by
k-induction:

=================  ========================================================  ==========
check              proved                                                    time
=================  ========================================================  ==========
mutant 29, D = 24  ring writes repeat the original's, except before the      65 s
                   first pixel column after a reset; every queue load and
                   descriptor equal while the mutant has written no word of
                   its own
mutant 29, D = 32  the same                                                  76 s
mutant 90, D = 24  every ``sgm_coord`` output equal, except the row window   30 s
                   outputs, which are equal at each gather read and for
                   every pixel that the census takes from a row in the
                   frame
mutant 90, D = 32  the same                                                  26 s
=================  ========================================================  ==========

Two parts of the arguments above stay unchecked: the word that mutant 29
can write before the first pixel column, and the census masking of the
pixels of steps H to H + 2 for mutant 90. The same miters give a
counterexample within 22 cycles on a mutation that is not equivalent
(``make formal-survivors-fault``). CI runs both targets.

Mutant 8 releases the core's asynchronous reset straight from ``rst_core_n``
in ``func``, two edges before the synchronizer would, and holds it two edges
longer in test mode. Camera beats are held off by ``tready``, which takes the
synchronously released reset, and ``CTRL.ENABLE`` is 0 after a core reset.
The only port effect is on a register write that was waiting in the core
when ``rst_core_n`` fell, with a control reset arriving within the same two
edges. Such a write can then be made where it was dropped before, and the
interface allows either outcome. What the synchronizer prevents is metastability, which RTL simulation
does not model. The synchronizer structure is held by the sign-off reset
crossing check.

Mutant 12 keeps the clock of ``u_resample_r`` running through stalls. The
resampler's inputs come from registers stopped by the stall, so its state
settles on the frozen neighbourhood. Run falls only after a push into the
full output buffer, and pushes come at one phase of the slot, so the last run
edge before a stall always ends phase 2 of the ``u_coord`` slot counter
(measured in ``test=stalls``). The neighbourhood registered on that edge is
the one that the census takes for the next pixel, so the census takes the
same value. ``rect_first`` of the right resampler feeds only an assertion. A
bench run with the mutant applied by hand stops at that assertion
(``sgm_engine: resamplers out of step``), which the mutant count does not
use. In test mode
every clock gate is open, so the stream has no specified value, and the RTL
has no scan chain (``scan_out`` is tied low until insertion). Only the
gate-level scan shift check can see this mutant, once a chain runs through
the resampler.
