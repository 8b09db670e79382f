125 MHz grade, transition and setup step after the closure
==========================================================

Run 23 left the grade with 8 pins over 0.75 ns at the slow corner and one
setup endpoint at -0.001 ns (record 20). Runs 25 and 27 took both on with a
last step of the grade's closure, ``g125/flow/slew_eco.tcl``, on run 23's
second-pass database (``6_1_eco2.odb`` of clone v6, with its extracted
parasitics), by hand with 7 threads, as ``make g125-closure`` runs it after
commit c751719. Run 26 is the release run of record 22.

Cause of the transitions
------------------------

The closure passes repair transition on placement estimates, with buffers
on the straight line from driver to loads. The nets left over were routed
far round column C. Their routes, read from the routed database::

    u_path_td/net32404   buf_8 at (2411, 1765) -> a22oi_1 at (2404, 1327), 440 um apart
        out of the channel between u_td0 and u_td1 at its west end, down past the
        column's foot (y 727), up its east side (x 2887) and into the channel
        between u_td2 and u_td3: about 3.5 mm, 0.643 pF; load pin 1.297 ns
    u_path_td/net27487   buf_8 at (2338, 1278) -> buf_8 at (1912, 1406), 0.558 pF; 1.065 ns

A buf_8 drives either at 0.30 ns; the rest is the wire. More drive does not
help, and a buffer near the far load sees the same wire.

The step
--------

For every net with a pin over 0.6 ns (80% of the limit) at the slow corner
on the extracted wires, the step finds the shortest way from the driver to
its farthest load over that figure on a 10 um grid that the macros (with
4 um round them) and the placement blockages close, and puts a buf_8
repeater every 600 um along it (at least one, in the middle). The
repeaters drive the loads that lie past the middle of the way. An SRAM
read buffer on a failing setup path goes, where its routed load is under
the 40% of 64 fF at which placement buffered it: run 23's failing path
went from ``u_lb_l2``'s ``A_DOUT[7]`` through a buf_8 (0.131 ns with
derating) into ``u_linebuf_l/rd_word[135]``, and the macro's read delay
rises by about 0.055 ns from 0.010 to 0.034 pF in the slow library. Only
the nets that change are routed again, then antennas are repaired and the
stale-guide step runs.

First try (run 25, failed)
--------------------------

Run 25 put 32 repeaters on 24 nets and routed the 141 nets that changed.
A repeater takes a name in its driver's module, so the script's lookup of
the second repeater of a two-repeater net by its given name missed, and
the net that a repeater split kept its name and the guides of its old
route. The router followed those guides to the old load and then found its
way off them to the repeater, and detailed routing took about an hour::

    u_path_td/net27753   place27754 (2120, 816) -> repeater at (1945, 1032)
        guides end at the old load (2116, 1231); routed round the column's east side, 0.570 pF

Run 25 did not run the stale-guide step after it. Extracted, it had setup
-0.803 ns on 48 endpoints (``u_csr/act_p1`` into ``u_path_td/neighbour``),
hold +0.041 ns, and 4 repeater inputs over 0.75 ns, worst 1.342 ns.

Second try (run 27)
-------------------

The step now drops the guides of every net that it touched, so that each
is routed as a new net, as the stale-guide step does, and finds each new
repeater's input as the cell that was not on the driver's net before. Run
27 ran it beside the release run at the lowest priority, in about 14
minutes. Four of its repeaters went on the two clock nets that feed the
channel between ``u_td1`` and ``u_td0`` from the channel below
(``clknet_5_28_0_u_path_td/gclk`` and ``clknet_5_29_0_u_path_td/gclk``,
whose routes went round the column for 1.26 and 1.28 mm):

==========================================  =================  =================
figure                                      run 23 (pass 2)    run 27
==========================================  =================  =================
nets with a pin over 0.6 ns at slow         24                 (step's input)
repeaters added                             (none)             32
SRAM read buffers removed                   (none)             1
nets routed again                           (none)             163, all as new nets
nets off their guides afterwards            0                  0
closure report: setup WNS at slow           -0.001 ns          +0.083 ns
closure report: hold WNS (60 ps)            +0.038 ns          +0.038 ns
closure report: transitions over 0.75 ns    9                  0
sign-off: setup WNS at slow                 -0.001198 ns       +0.08339 ns
sign-off: hold WNS (60 ps, fast)            +0.038 ns          +0.036 ns
sign-off: pins over their transition limit  8                  0
sign-off: port skew, ``clk_core`` slow      0.315 ns           0.304 ns
sign-off: static IR drop                    0.15% at 67.0 mW   0.14% at 66.9 mW
==========================================  =================  =================

Run 27's database was finished with the flow's final report and GDS steps
by hand in clone v8 (commit 84e7d2e with the step's two files of c751719)
and signed off with ``--only`` on every check but the bench, coverage,
mutants, gate-level simulation and DRC::

    FAIL  electrical   19 of 20 items passed, 423 s
            fail pending/slew/*: nothing fails under the pending row sgm_engine_125:electrical:slew/*: remove the row
    FAIL  slack        39 of 40 items passed, 424 s
            fail pending/setup/*: nothing fails under the pending row sgm_engine_125:slack:setup/*: remove the row
    SIGNOFF FAIL sgm_engine_125 (not signed off): 21 passed; failed: slack, electrical, goals; not run: bench, coverage, mutants, gatesim, frozen, drc, rebuilt, levels, faults, record

So nothing fails under the two pending rows, and both were removed. The
worst transition against its own limit is an SRAM data input,
``u_path_td/u_td0/u_macro/A_DIN[46]`` at 0.461 ns (limit 0.595 ns). LVS,
routing, antennas, equivalence, the RTL check, clocks, constraints and IR
passed; ``goals`` fails only because the bench's figure is missing. DRC,
run on its own with ``--only drc`` at the lowest priority beside the
release run, passed in 2,771 s (``drc 3 of 3 items passed``; sign-off's
note: density was not checked).

The grade's two-pass closure in the release run (run 26, commit 84e7d2e)
wrote a ``6_1_fill.odb`` with the same MD5 as run 23's second-pass database
(c4de5fe7d2bf3c90f513aa9e9a695b63), which is run 27's input. So at commit
c751719, ``make g125-closure`` runs the step on that same database with
the same 7 threads.

A second sign-off of run 27's database with ``--only`` on every check but
DRC, with the pending rows removed, ran the bench, coverage, mutants and
gate-level simulation too: ``SIGNOFF PARTIAL sgm_engine_125 (not signed
off): 28 passed; not run: frozen, drc, rebuilt, levels, faults, record``,
``goals`` included (4.0 cycles a disparity). The own checks passed 4 of 4
on it (hold buffers 0.32%, utilization 54.49% of the core less the
keep-out).

A whole sign-off of the same database, with no ``--only``, then gave::

    PASS  drc          3 of 3 items passed, 2798 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sgm_engine_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

What stays open: run 27's database was made by hand; the grade's step has
not yet run inside a ``make signoff`` from a clean checkout.
