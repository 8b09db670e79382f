Port repair and a new layout of both revisions (runs 28 to 33)
==============================================================

Directed tests at the ports of ``sgm_engine`` broke its interface in five
cases, and two checks were weaker than the requirements. The RTL, the
constraints and the ECO were repaired together, and both 117.5 MHz
revisions were laid out and signed off again from the repaired RTL.

Faults and repairs
------------------

=====================================  ==================================================  =============================================
fault                                  cause                                               repair and test
=====================================  ==================================================  =============================================
POSITION at a frame start              FRAMES counted at the scheduler's LOAD state,       FRAMES steps on the read of entry 0, on the
                                       several cycles before ROW followed the read of      edge that sets ROW to 0 (``position``)
                                       entry 0
FRAME written between frames           the back units took FRAME's pending copy at         each queued frame carries its ingress unit's
                                       ``frame_load``, after the write                     size; the active size loads from the left
                                                                                           queue's head (``frame_size``)
port edges of a core reset             ready and valid flops took the second assertion     they take the first stage; the ingress units
                                       stage (third edge); the ingress was in reset from   take the synchronously asserted reset
                                       the fall                                            (``reset_edges``)
ENABLE between the cameras' starts     each ingress applied ENABLE at its own start of     the top level counts both cameras' starts of
of frame                               frame, so the queues slipped by a frame             frame and keeps the leading camera's choice
                                                                                           for each frame that only it has begun
                                                                                           (``enable_skew``, ``enable_lead``)
several frames dropped in a row        a flush replaced the owed-frame count instead of    the count is added, 3 bits, saturating
                                       adding to it                                        (``drops``)
scan_en timed in no mode               case analysis held it in both modes                 ``shift`` holds only ``test_mode``
antenna diodes added by the B ECO      the ECO's antenna rounds ran ``repair_antennas``    a buf_16 splits each failing net at its gate;
                                       with diodes (43 in release 1.0)                     the ECO's figures refuse diodes again
=====================================  ==================================================  =============================================

Each new test fails on the old RTL with a message that names its fault
and passes on the new one. The bench keeps 12 runs, 16 s in all. With the
new RTL the mutant draw moved: 27 of 30 and 19 of 20 in control logic are
caught. Mutant 11 (a right start of frame that pushes a choice while it is
the camera behind) survived the first five tests and is caught by
``enable_lead``. Mutant 23 (the owed count saturating at 5) survives: it
shows only when the cameras are more than seven frames apart, beyond the
interface's limit (review table, Surviving mutants). The scheduler miter
of ``make formal-survivors`` gained the new output and proves mutant 90
again at D = 24 and 32.

Runs
----

Run 28 was ``make closure-finish`` in the working checkout at commit
4205c9d's RTL, with an empty ``build`` folder, on CPUs 0 to 7 (65 minutes).
Synthesis gave 43,256 logic cells and 8,341 flops, 1,000 cells more than
before the repair. The closure ECO started from setup -0.282 ns and hold
-0.397 ns on 95 endpoints (the three ``u_rst_ctrl`` flops' scan-enable pins
among them, at -0.258 ns, since ``scan_en`` reaches the ``clk_ctrl`` flops
early) and ended at +0.054 / +0.051 ns with the implementation
constraints, with 7 pins over 1.0 ns left.

Run 29 was a trial of the B ECO's first pass by hand on run 28's closure
database, on CPUs 8 to 14. Its routing left 27 nets over the antenna rule.
Three rounds of ``repair_antennas -jumper_only`` left 24, with cumulative
ratios up to 666 against 200, each on one gate. An ``sg13g2_buf_16`` beside
each failing gate (input gate area 1.45 um2 against 0.24 for a small cell)
took the same database from 24 nets to 1 in one round and to 0 in the
second, with 7 and with 8 threads.

Run 30 was ``make signoff`` at commit cf8d92f. Its base build ran again
from synthesis, because ``design.json``, which the synthesis stage hashes,
had gained the bench's new runs, and gave run 28's closure database byte
for byte (MD5 9f634c03562bbb18732af01744ac7cc9). Its base sign-off passed
every check but ``electrical`` and DRC, which was stopped:

::

    FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 7 pins over; worst clkbuf_leaf_70_u_path_td/gclk/A 1.11 ns (at most 1)

Five of the seven pins were leaf-buffer inputs of ``u_path_td``'s gated
clock on ``clknet_5_30_0_u_path_td/gclk``, a ``buf_8`` driving five leaf
buffers about 450 um north across column C, and two were scan inputs of
``u_path_td``'s capture registers (1.04 ns). The closure passes do not
touch clock nets. Its ECO stopped in the first pass with a segmentation
fault in the router's pin access (``FlexPA::genInstRowPattern``) while
routing the 54 nets of 27 antenna splits, whose buffers it had placed at
the failing pins; run 29's trial, with the buffers at the failing cells,
had routed the same kind of split cleanly, and the ECO went back to that.

The grade's transition step moved to ``flow/`` and now runs in the base's
closure between the two passes, on pins over 0.8 ns. Its first try stopped
in the stale-guide step: one net over the antenna rule, and its two diodes
could not be legalized among the fill (``DPL-0036``); the step now takes
the fill out first. Run 31 was ``make signoff`` at commit b76f9c0 (the
commits after it change only documents and the own checks' scripts):

==============================  ==========  ==========
stage (run 31)                  CPUs        time
==============================  ==========  ==========
synthesis to detailed route     0 to 7      kept from run 30
closure ECO                     0 to 7      2,617 s
base sign-off                   8 to 14     about 60 min (DRC 3,450 s)
B stepping's ECO                0 to 7      stopped in its first pass
==============================  ==========  ==========

The closure's repeater step found 17 nets with a pin over 0.8 ns, two of
them ``u_path_td``'s clock feeds (``clknet_5_30_0`` and ``clknet_5_4_0``),
and added 20 repeaters; the second pass repaired what was left, and the
closure ended at setup +0.042 ns, hold +0.051 ns and no pin over 1.0 ns by
its own extraction. The closure database's MD5 is
7dbb82b75fe7910da1287da7fc756f2c.

Run 31's base sign-off, with ``--record``::

    SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ===================================================
figure                      run 31, base revision
==========================  ===================================================
setup slack                 +0.042 ns (``func``, slow); +15.67 ns in ``shift``
hold slack                  +0.036 ns (fast, both modes), 40 ps
transition                  no pin over; worst against its limit an SRAM input,
                            0.533 ns of 0.595 ns
port skew                   0.252 ns (``clk_core``, slow, ``func``)
IR drop                     0.16% (1.86 mV) at 65.8 mW
DRC, LVS, antenna, routing  0 markers, clean, no net over, 0 violations
cells, area                 64,328 placed, 1,054,041 um2 of standard cells
own checks                  4 of 4 (hold share 1.08%, utilization 53.70%)
views                       11, in 185 s
==========================  ===================================================

Before the repair the base revision had +0.031 ns and +0.039 ns with 1.14%
of hold buffers (run 15). In ``shift``, where ``scan_en`` is now timed,
every scan-enable pin counts as a port register: the skew over those 8,101
registers is 0.805 ns against shift's bar of 1.2 ns. The own checks on the
closure database ran with the scripts of commit ec1e051. The checks first
failed in a CI dry run of b76f9c0 (13 of 14 passed): the frame pairing put
the first flops at the top level, whose names the netlist writes escaped
(``\enable_seen$_DFF_PN0_``), and the scan-shift check and its fault
builder spelled them plain.

Run 31's ECO stopped in its first pass with the same fault in the router as
run 30, on the 41 nets of 22 splits placed at the failing cells. Run 32 was
``make eco`` at commit 3fc0d58, with the splits in a session of their own
after each pass. Its first pass added 334 cells and resized 170 against the
base (setup +0.112 ns, hold -0.003 ns with 60 ps, by its own extraction), and left
setup met, one hold endpoint and 12 pins over 0.75 ns for the later passes,
and 22 nets over the antenna rule. Its split session routed the first round
(22 splits, 41 nets) and stopped in the second round, on one net, with the
same fault. Each crash came in a detailed route that followed another one
in the same session after new cells were legalized, so each round now runs
in a session of its own (commit 775b7c3). Tried on a copy of run 32's
first-pass database, the three sessions split 22 nets, then 1, then none,
and routed them without a fault.

Run 33 was ``make signoff`` at commit 84a7090, which holds 775b7c3. The
base stages were kept from run 31 (the same closure database), and the base
sign-off ran again on CPUs 8 to 14 with run 31's result. The ECO ran whole
on CPUs 0 to 7 with 8 threads:

==============================  ==========  ==========
stage (run 33)                  CPUs        time
==============================  ==========  ==========
synthesis to closure            0 to 7      kept from run 31
base sign-off                   8 to 14     about 60 min
B stepping's ECO, four passes   0 to 7      3,408 s
ECO final report and GDS        0 to 7      243 s
B sign-off                      0 to 7      about 75 min (DRC 3,772 s)
own checks, ECO figures, views  9 to 14     about 15 min
==============================  ==========  ==========

Each antenna round ran in its own session and none stopped. The first pass
left 19 nets over the rule; its rounds split 22 gates, then 1, then none.
The second pass's first round split 1 more, and the last two passes found
none. By the ECO's own extraction the passes ended at:

=====  ==========  ===================  ==========  ===========  =======
pass   setup (ns)  hold (ns), 60 ps     slew over   cells added  resized
=====  ==========  ===================  ==========  ===========  =======
eco1   +0.112      -0.003               12          334          170
eco2   +0.116      +0.022               0           386          185
eco3   +0.113      +0.022               0           391          186
eco4   +0.113      +0.022               0           392          186
=====  ==========  ===================  ==========  ===========  =======

The counts are against the base and include the antenna splits. The B
sign-off, with ``--record``::

    SIGNOFF PASS sgm_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==========================  ===================================================
figure                      run 33, B revision
==========================  ===================================================
setup slack                 +0.199 ns (``func``, slow); +15.86 ns in ``shift``
hold slack                  +0.022 ns with 60 ps (fast, both modes)
transition                  no pin over 0.75 ns; worst ``u_gather/_3223_/A`` at
                            0.691 ns (slow)
port skew                   0.243 ns (``clk_core``, slow, ``func``); 0.723 ns
                            in ``shift`` (bar 1.2 ns)
IR drop                     0.15% (1.85 mV) at 65.9 mW
DRC, LVS, antenna, routing  0 markers, clean, no net over, 0 violations
frozen                      392 added, 0 removed, 186 resized, 68 moved,
                            1,365 nets routed again; clock tree, ports, pins,
                            pin order, outline and logic unchanged
cells, area                 64,736 placed, 1,062,937 um2 of standard cells
==========================  ===================================================

``make eco-checks`` passed: 392 cells added (0.61% of 64,344), all buffers
and delay cells, no diode; 186 resized; 68 moved, the largest 4.75 um;
10,942 clock-tree cells, registers and macros unchanged. The own checks
passed 4 of 4 on both databases (utilization 53.70% and 53.84%), and
``make views`` wrote 11 views of each revision (203 s and 183 s). The ECO
database's MD5 is cd5d9a6fb9b08f313c384df99e57eb6f.

The ECO was run a second time while the B sign-off ran, in a clone of
84a7090 with a copy of the same base and closure results, on CPUs 8 to 14
with 8 threads (``make eco-stage FLOW_CPUS=8-14``). Every pass's database
had the same MD5 as in the first run, the final one included.

Reading the B figures against the base's turned up two things:

- ``clk_ctrl`` reaches its flops about 0.08 ns earlier in the B revision
  (3.362 ns mean at slow, against 3.439 ns), and ``clk_core``'s latest flop
  0.09 ns earlier, though sign-off's ``frozen`` check finds the clock tree
  unchanged. A timing report of one ``clk_ctrl`` register in both databases
  showed the same cells with 44 fF and 19 fF less on two root wires, whose
  shapes had not changed. A comparison of every net's wire, now ``make
  eco-wire-changes``, found 977 of the base's 64,692 signal nets with
  changed wires, 233 of them in no pass's list of nets routed again, and 14
  of them clock nets: the router moved wires beside the nets that it routed.
  The integration notes now give the B revision's clock figures apart.
- The ECO's figures gave 2.43% of the cell area in hold buffers and the own
  check 1.14%. The own check matched only top-level names (``hold<N>``),
  while hold repair names buffers inside a unit ``u_linebuf_r/hold<N>`` and so
  on. The check now matches both, and gives 2.37% for the base and 2.43%
  for the B revision; its damaged copy now adds its buffers inside
  ``u_cost``, which the old script passed (0.94%) and the new one fails
  (15.10%). The own-checks figures of runs 13 to 31 were counted the old
  way.

What failed or went unchecked
-----------------------------

- Runs 30 to 32 stopped in the B stepping's ECO, as described above; run 33
  built and signed off the B revision.
- The 125 MHz grade was not laid out from the repaired RTL.
- DRC of run 30's database was stopped; run 30's other base checks passed
  except ``electrical``.
- ``make signoff`` in run 33 ran the hold-share check before its
  correction; the corrected script was run by itself on both databases
  afterwards, and ``make eco-wire-changes`` was run by hand on run 33's
  databases before it joined ``make signoff``.
- The router's moves of clock wires in the ECO are reported, not prevented.
