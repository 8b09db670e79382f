Both revisions with the SRAM diodes, after the ECO's repair mend (run 38)
========================================================================

Run 37's B stepping ECO stopped in its fourth pass with signal 11 in
``repair_timing`` (record 27), so no B revision with the SRAM antenna
diodes existed. Run 38 found the cause, mended the ECOs' call of
``repair_timing``, and built and signed off both revisions from source.

Cause
-----

The stack was::

    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
    4# rsz::Resizer::makeBufferedNet(sta::Pin const*, sta::Scene const*)
    5# rsz::Rebuffer::rebufferPin(sta::Pin const*)
    6# rsz::BufferMove::doMove(sta::Path const*, float)

The fault lies in OpenROAD 26Q2, and was seen as follows, on the flow's
``gcd`` example routed for ihp-sg13g2 in a folder outside the tree:

- ``read_db`` of the routed database, ``estimate_parasitics -placement``,
  with or without ``read_spef`` of its extraction, then ``repair_timing
  -setup`` with a margin large enough to reach ``BufferMove``: signal 11
  with the same stack.
- ``est::set_parasitics_src placement`` just before ``repair_timing``
  does not help: a Tcl trace on ``est::set_parasitics_src`` shows
  ``repair_timing`` itself calling it with ``detailed_routing``. Its body
  (``info body repair_timing``) does so whenever ``design_is_routed`` is
  true, that is, when every net of the block has a wire.
- In gdb, the parasitics source read by ``Resizer::makeBufferedNet`` was 3
  (detailed routing), for which it takes ``makeBufferedNetGroute`` instead
  of ``makeBufferedNetSteiner``. That asks the global router for the net's
  pins, and a session that only read a routed database has no global
  routes.

The ECO's passes read a routed database, estimate every net from placement
and then read the extracted parasitics, so that repair estimates from
placement each net that it changes. Passes 1 to 3 reach ``repair_timing``
after their repeaters, slew buffers or design repair have added nets that
have no wire yet, so the block is not fully routed and the source stays at
placement. Run 37's fourth pass added none, began setup repair on a fully
routed block at +0.003 ns (margin 0.03 ns), and its first rebuffering
crashed. Record 27's trial with a setup margin of 0 passed only because
no setup repair ran.

Mend
----

``flow/repair_estimate.tcl`` runs ``repair_timing`` with
``design_is_routed`` answering no for the length of the call, so that the
source stays at placement, and logs whether the block was fully routed
before repair. Every pass of the B stepping ECO and both passes of the
closure ECO call it. Margins, move limits and every other ECO rule are as
before. On the ``gcd`` reproduction the wrapped call repaired without a
crash and without a call to ``est::set_parasitics_src``.

Run 38
------

A new machine and an empty build folder: ``make signoff-build`` and then
``make signoff`` on commit 9e511c2, flow and ECO on CPUs 0 to 7 at 8
threads, the base sign-off on CPUs 8 to 14. Stage times: place 326 s,
clock tree 187 s, global routing with the SRAM diodes 453 s, detailed
routing 1,000 s, finish 135 s, closure 2,940 s, closure finish 165 s, the
B stepping ECO 2,153 s and its finish 159 s.

The routing stage placed 5,389 and then 3 SRAM diodes and buffered 16 and
then 3 SRAM pins, as in run 37. Both closure passes logged ``every net
routed before repair: no``, so the mend changed nothing there: the
closure ended at setup +0.071 ns and hold +0.011 ns by its own extraction,
and the base sign-off gave run 37's slacks, port skew, transition,
load and cell area again.

The B stepping ECO's passes, by their own extraction (slow setup, fast
hold with 60 ps):

====  =====================  =============  ===============  ==============
pass  fully routed before    cells added,   nets routed      after
      repair                 resized        again (splits)
====  =====================  =============  ===============  ==============
eco1  no                     333, 224       1,093 (26 nets   +0.030 /
                                            split, 50 nets)  +0.002 ns
eco2  no                     32, 43         112 (3 split,    -0.000 /
                                            6 nets)          +0.002 ns
eco3  no                     3, 20          8                +0.003 /
                                            +0.002 ns
eco4  yes                    1, 19          2                +0.017 /
                                            +0.002 ns
====  =====================  =============  ===============  ==============

Passes 1 to 3 repeat run 37's figures. The fourth pass started at setup
+0.003 ns and one hold endpoint at -0.004 ns (fast), the condition of run
37's crash, and repaired both. Every pass found all 5,408 SRAM pins and
SRAM-driven gates with a diode within 30 um and joined, moved or added no
diode.

Sign-off
--------

Base revision, ``signoff run signoff/sgm_engine.toml --record``::

    SIGNOFF PASS sgm_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

B revision, ``signoff run signoff/sgm_engine_eco.toml --record``::

    SIGNOFF PASS sgm_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==========================  ======================================  ======================================
figure                      base revision (A)                       B revision
==========================  ======================================  ======================================
setup slack                 +0.071 ns (``func``, slow); +15.91 ns   +0.017 ns (``func``, slow); +15.91 ns
                            in ``shift``                            in ``shift``
hold slack                  +0.022 ns, fast, both modes, 40 ps      +0.002 ns, fast, both modes, 60 ps
                                                                    (``u_census_l/ring_addr[0]`` to its
                                                                    SRAM's ``A_ADDR[0]``)
port skew                   0.201 ns (``clk_core``, slow, ``func``) 0.208 ns (``u_ingress_r/beat_seen``,
                                                                    mean 3.148 ns)
clock slew                  106.0 ps at the typical corner          102.8 ps
transition                  no pin over; worst an SRAM input,       no pin over 0.75 ns; worst
                            0.548 of 0.595 ns                       ``clkbuf_leaf_148_u_path_td/gclk``
                                                                    ``A`` at 0.702 ns (slow)
SRAM output load            worst 45.6 fF of 64 fF                  worst 48.1 fF
IR drop                     0.16% (1.95 mV) at 66.6 mW              0.16% (1.91 mV) at 66.7 mW
DRC, LVS, antenna,          0 markers (2,699 s), clean, no net      0 markers (2,633 s), clean, no net
routing                     over, 0 violations                      over, 0 violations
strict antenna deck         no marker in 31 rules (877 s)           no marker in 31 rules (846 s)
SRAM diodes                 5,408 of 5,408 within 30 um             5,408 of 5,408 within 30 um
cells, area                 70,362 placed, 1,092,154 um2            70,760 placed, 1,101,085 um2
own checks                  5 of 5 (hold share 2.51%, utilization   5 of 5 (hold share 2.58%, utilization
                            54.30%)                                 54.44%)
==========================  ======================================  ======================================

``make eco-checks`` passed: 398 cells added (0.57% of the base's
70,378), 0 removed, 227 resized, 90 moved by at most 4.75 um
(``place29412``), 11,011 clock-tree cells, registers and macros unchanged,
60 hold buffers added (2.58% of the standard-cell area). The added cells
are 161 ``sg13g2_buf_4``, 79 ``sg13g2_buf_8``, 36 ``sg13g2_buf_16`` (29 of
them antenna splits), 6 ``sg13g2_buf_1``, 60 ``sg13g2_dlygate4sd3_1`` and
56 ``sg13g2_dlygate4sd1_1``. ``make eco-wire-changes``: 1,080 of the
base's 65,372 signal nets have changed wires, 247 of them in no pass's
list of nets routed again, and 12 are clock nets (two of ``clk_ctrl``,
and nets of the gated clocks of ``u_cost``, ``u_coord``, ``u_path_td``
and ``u_path_lr``), with no clock cell or connection changed.

The views of both revisions were written by ``make views
VIEW_VARIANTS="closure eco"`` (see the integration notes for the clock
figures), and ``make layout-image-final`` drew the picture.

CI's steps passed 14 of 14 in dry runs from clean clones with an empty
home: of 9e511c2 on CPUs 8 to 14 beside the layout run, in 1,023 s, and of
61deed3, which adds this record and the documents, on CPUs 0 to 13 with
nothing beside it, in 1,441 s.

Open
----

- The mend keeps ``repair_timing`` on the estimate that both ECOs set up,
  against what OpenROAD 26Q2 does on a fully routed block. Another OpenROAD
  version may handle repair on a routed block differently; the pass logs
  say when the wrapped case arises.
- The search for spare diodes is still written twice
  (``flow/macro_diodes.tcl``, ``flow/macro_diodes_gather.tcl``); run 38
  asked for no change to the routing stage.
