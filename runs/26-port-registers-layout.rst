Port registers near the mean, and both revisions of the mended RTL (run 36)
===========================================================================

Run 35 signed off the base revision of the RTL of record 25 with its
``clk_core`` port registers up to 0.490 ns from the mean clock arrival, and
the B revision's sign-off failed port skew at 0.503 ns. The closure ECO's
port-clock step found port registers only through buffers from the ports,
measured offsets midway between the slow corner's late and the fast
corner's early arrival, and left no margin for the B stepping's ECO, which
may not touch the tree and moved the mean by 0.024 ns.

The port-clock step
-------------------

``flow/port_registers.tcl`` finds the functional mode's port registers from
the timed paths: the registers at which paths from data inputs end, and the
registers that start paths to outputs with an output delay, with
``scan_en`` and ``test_mode`` held low as the functional constraints hold
them. Paths under ``set_max_delay`` (the resets) and the clock ports count
for none. Each register's arrival is taken at the slow corner from the
constraints' helper, midway between the early and the late arrival at that
corner, and the mean is the helper's mean over the clock's registers. On
the clock-tree database of this tree it finds 93 ``clk_core`` port
registers, as run 35's sign-off counted, ``u_coord/delta_x[0][25]`` among
them, and 97 of ``clk_ctrl``.

``flow/port_clocks.tcl`` now moves every group of port registers on one
leaf net that lies more than 0.2 ns from the mean (was 0.35 ns). A copy of
the group's leaf buffer stands at the group's centre and drives only the
group. It hangs from the net of the same clock gate's tree, within 600 um,
with a free slot under the fanout limit of 8, that brings the group
nearest the mean by an estimate: the arrival at the net's driver, the old
leaf buffer's delay to the group, and the wire from the driver to the group
by the clock wires' resistance and capacitance. Where that driver is more
than 150 um away, a ``sg13g2_buf_16`` beside it feeds the copy, so that the
parent's other branches see only one input and the registers' clock wires
stay short. A leaf buffer that is left with no load is removed with its
net. The step runs in a closure pass of its own, which legalizes the new
buffers and routes the changed nets; flow/extract.tcl extracts the result
before the first repair pass reads it. The closure's last report prints
the farthest port register of each clock.

Two more changes came out of the tries below. The closure runs its
repeater step (``flow/slew_eco.tcl``, every net with a pin over 0.8 ns)
once more, in place, on the second pass's result. The second pass first
removes every chain of four or more rebuffers in series, each driving only
the next, and repair then mends those paths from the extracted parasitics.

Tries
-----

Run 36 is ``make finish`` and then ``make signoff`` on CPUs 0 to 7 at 8
threads, from an empty build folder on a new machine. Synthesis to the
routed database took 2,408 s (placement 408 s, clock tree 230 s, global
route 527 s, detailed route 1,545 s). The closure ECO began from the same
state as run 35's (setup -0.172 ns, hold -0.328 ns on 119 endpoints, 80
slew misses), and at the slow corner the port step found the farthest
``clk_core`` port register at +0.728 ns (``u_ingress_r/beat_data[12]``)
and the earliest at -0.498 ns; 55 of the 93 lay more than 0.2 ns from the
mean.

- The first try on the clock-tree database hung disparity output registers
  of the ungated tree from a net of ``u_path_td``'s gated clock, which
  would have given them that unit's enable. The step now keeps each group
  within its own gate's tree.
- With one new buffer a parent, five groups of the disparity output
  registers in the east strip were left at +0.45 ns, since the only net
  within 600 um from which they could reach the mean had been taken. That
  rule went.
- The next closure stopped in the first pass's detailed routing with
  ``DRT-0222`` (pin not visited by any guide) on a leaf buffer left with no
  load. Such buffers are now removed.
- The closure after that ended at setup +0.058 ns and hold +0.007 ns by its
  own extraction, with its farthest ``clk_core`` port register 0.204 ns
  from the mean. Its base sign-off passed port skew, and failed two checks
  before it was stopped::

      FAIL  electrical   17 of 19 items passed
              fail slew/func/slow_1p08V_125C: 9 pins over; worst u_path_td/_6420_/B 1.588 ns (at most 1)
      FAIL  clocks       14 of 16 items passed
              fail slew/func/typ_1p20V_25C: 160.2 ps (at most 150), u_wta/head_word[13]$_DFFE_PP_/CLK; 8 of 8246 pins over

  The new buffers of that try stood beside their parent's driver and drove
  the wire of up to 590 um to the registers, whose clock slew at the
  typical corner then went over sign-off's 150 ps. The ``sg13g2_buf_16`` feed
  of the present step keeps those wires short. The slew miss was a
  ``sg13g2_buf_1`` that the second pass's fanout repair put 500 um from
  four of its loads, which the pass's estimate did not show; the closure
  now runs its repeater step once more on the second pass's result.
- The closure after that, with the port step still inside the first
  repair pass, ended that pass at setup -0.601 ns once routed, against
  +0.042 ns by its estimate: repair had strung 39 ``sg13g2_buf_1``
  rebuffers in series on ``u_csr/act_track_l[65]`` to
  ``u_coord/delta_x[0][10]``, a path with +2.686 ns of hold slack through
  them once extracted, and the second pass could not recover it (-0.450 ns
  by its estimate). That repair had read the clock nets that the port step
  changed through the old leaf nets' SPEF lines, so the port step was
  moved into a pass of its own, routed and extracted before repair. It did
  not cure the chain: the first repair pass strung 41 rebuffers on the same
  path (-0.858 ns once extracted). The second pass now removes such chains.
  That removal was written into ``flow/closure_eco.tcl`` while this
  closure ran, after its first pass and before its second. Since the
  stage's hash then no longer matched the script, ``make eco`` ran the
  whole closure stage again from the committed script (2,094 s), and its
  final database had the same MD5 as the first, so the run's databases are
  those of the committed scripts.

Run 36
------

The closure stage took 2,191 s and its finish 139 s. The port pass moved
16 groups of port registers, 55 of the 93, each through a
``sg13g2_buf_16`` feed (every parent's driver lay 150 to 590 um away),
and five leaf buffers that were left without a load went. With the nets
that legalization moved, it routed 277 nets again. The first repair pass
routed 1,562 nets again, the repeater step added 30 repeaters, the second
pass removed one chain of 41 rebuffers and routed 73 nets again, and the
last repeater step added 2. By the closure's own extraction with the
implementation constraints it ended at setup +0.063 ns and hold +0.007 ns,
with no slew or load miss (database MD5
584a8b5c77bb073af42a68c1b957f340). At the slow corner the farthest
``clk_core`` port register was +0.165 ns from the mean of 3.117 ns
(``u_ingress_r/beat_seen``), and the farthest ``clk_ctrl`` one +0.042 ns.

The base sign-off on it, with ``--record``, on CPUs 8 to 14::

    SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ======================================================
figure                      run 36, base revision
==========================  ======================================================
setup slack                 +0.063 ns (``func``, slow); +15.86 ns in ``shift``
hold slack                  +0.022 ns (fast, both modes), 40 ps
port skew                   0.165 ns (``clk_core``, slow, ``func``:
                            ``u_ingress_r/beat_seen``), 0 of 93 over; 0.042 ns
                            for ``clk_ctrl``. In ``shift``, where ``scan_en``
                            reaches every flop, 0.739 ns of 1.2 ns
clock slew                  116.7 ps at the typical corner (limit 150 ps)
transition                  no pin over; worst an SRAM input, 0.502 of 0.595 ns
SRAM output load            worst 48.2 fF of 64 fF
IR drop                     0.14% (1.69 mV) on VSS at 66.6 mW
DRC, LVS, antenna           0 markers (2,523 s), clean, no net over
equivalence                 27 of 29,334 compare points on random cycles
cells, area                 64,940 placed, 1,062,416 um2; 43,399 logic cells
own checks                  scan shift, four-state reset, hold share 2.59%,
                            utilization 53.83%: all pass
views                       11, in 113 s
==========================  ======================================================

``make own-checks`` and ``make views VIEW_VARIANTS=closure`` ran on CPUs 8
to 14 once the base sign-off had ended, and ``make layout-image-final``
drew the picture of the base revision.

B revision
----------

The B stepping's ECO ran its four passes on that closure database in
2,055 s, and its final report and GDS in 130 s, on CPUs 0 to 7 at 8
threads. By its own extraction the passes ended at setup +0.059, +0.034,
+0.033 and +0.033 ns and hold +0.003, +0.004, +0.004 and +0.004 ns (60 ps,
fast corner). ``make eco-checks`` passed: 390 cells added (0.60%), 0
removed, 230 resized, 88 moved by at most 4.48 um, 10,997 frozen cells
unchanged, no antenna diode (28 nets split with ``sg13g2_buf_16``), hold
buffers 2.66% of the cell area. ``make eco-wire-changes`` found 1,080
signal nets with changed wires, 246 of them in no pass's list, and 14 clock
nets among them. The ECO moved the mean ``clk_core`` insertion delay at the
slow corner from 2.980 to 3.007 ns (``make views``).

The B sign-off on the ECO database, with ``--record``, on CPUs 0 to 7::

    SIGNOFF PASS sgm_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==========================  ======================================================
figure                      run 36, B revision
==========================  ======================================================
setup slack                 +0.033 ns (``func``, slow); +15.90 ns in ``shift``
hold slack                  +0.004 ns (fast, both modes), 60 ps
port skew                   0.165 ns (``clk_core``, slow, ``func``:
                            ``u_gather/neighbours_r[26]``, mean 3.143 ns), 0 of
                            93 over; 0.041 ns for ``clk_ctrl``
clock slew                  111.9 ps at the typical corner (limit 150 ps)
transition                  no pin over 0.75 ns; worst 0.691 ns
SRAM output load            worst 54.5 fF of 64 fF
IR drop                     0.14% (1.65 mV) on VSS at 66.6 mW
DRC, LVS, antenna           0 markers (2,499 s), clean, no net over
equivalence                 27 of 29,334 compare points on random cycles;
                            ``frozen`` passes
cells, area                 65,330 placed, 1,071,381 um2
own checks                  scan shift, four-state reset, hold share 2.66%,
                            utilization 53.97%: all pass
views                       11, in 114 s
==========================  ======================================================

Port registers against the figures given
----------------------------------------

==============  ==================  ==============  ==============
revision        farthest, ``func``  given to chip   plan
==============  ==================  ==============  ==============
base (run 35)   0.490 ns            350 ps          300 ps
B (run 35)      0.503 ns            350 ps          300 ps
base (run 36)   0.165 ns            350 ps          300 ps
B (run 36)      0.165 ns            350 ps          300 ps
==============  ==================  ==============  ==============

Both revisions now lie within the plan, and the integration notes give
350 ps again. The B stepping's ECO moved the mean arrival of ``clk_core``
at the port registers from 3.117 to 3.143 ns.

What failed or went unchecked
-----------------------------

- The port pass picks each new buffer's parent by an estimate of its wire
  delay, and its estimates were not compared with the routed arrivals
  register by register. Here every port register came out within
  0.165 ns of the mean; a layout where an estimate misses would show in
  the closure's last report and in sign-off, not in the pass.
- The first repair pass still strings rebuffer chains on the path from
  ``u_csr/act_track_l[65]`` to ``u_coord/delta_x[0][10]``; the second
  pass removes them. Why repair builds them was not found.
- The B revision's hold slack is +0.004 ns with its 60 ps uncertainty.
- Port skew in ``shift`` counts every flop as a port register, since
  ``scan_en`` reaches them all; it was 0.739 ns (base) and 0.732 ns (B)
  against that mode's 1.2 ns.
- A flow stage's hash does not cover its recipe in the makefiles.
- The 125 MHz grade was not laid out; its CI steps passed. A CI dry run
  from a clean clone of a4ec739 with an empty home passed 14 of 14 in
  868 s.
