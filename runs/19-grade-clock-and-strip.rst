125 MHz grade, tree and strip fixes
===================================

Runs 19 to 21 took the fixes of run 18 (the top-down capture registers held
at their pins, no cells in the strip east of column C, clock gates two to a
leaf within 200 um, strong drivers on long SRAM and ``clk_ctrl`` clock
wires) from placement on. Each ran with 7 threads.

Tree stage
----------

Clustering the gates one to a leaf left them with no tree at all
(``Total number of sinks after clustering: 0``), and buffering every clock
wire over 200 um with ``repair_clock_nets`` after the tree stage undid its
balance (slow registers 3.39 to 4.20 ns). Two trials of the gates' leaves,
on the same placement, settled the setting:

==========================  ==================  ==================
gates' leaves               four within 400 um  two within 200 um
==========================  ==================  ==================
setup WNS after repair      -0.360 ns           +0.030 ns
setup misses after repair   288                 0
slow registers, as built    3.378 to 4.097 ns   2.941 to 3.618 ns
==========================  ==================  ==================

With two gates a leaf, 300 um between trunk buffers, and the SRAM branches
on distant taps given a buffer at the tap (13 of 16), the tree stage
passed the SRAM loop check once a lag was judged against the macro's input
slack (``u_lb_r0`` lagged 0.157 ns with 0.344 ns of input slack).

==========================  ==================  ==================
``clk_core``, run 19        slow                fast
==========================  ==================  ==================
registers                   2.920 to 3.492 ns   1.529 to 2.011 ns
registers 1% to 99%         3.073 to 3.345 ns   1.586 to 1.844 ns
branch means                3.098 to 3.353 ns   1.596 to 1.771 ns
==========================  ==================  ==================

Global routing
--------------

Global routing itself found no overflow in any of the runs, but its
repair could not always be routed again::

    [INFO RSZ-0046] Found 901 endpoints with hold violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Run 19 stopped there first, and run 20, the same but without the held
top-down capture registers, stopped the same way. At the tree stage hold
had met everywhere with 50 ps in hand; on global-routing parasitics 901
endpoints missed, so the clock wires' estimate at the tree stage, on the
platform's average clock layer, was far from the global router's.

- Run 19 went on with the repair after global routing left out, so that
  the closure ECO repaired on extracted parasitics. Its routed database
  came to -0.601 ns of setup, -0.578 ns of hold and 671 slew misses; the
  closure ECO's two passes took setup to -0.067 ns and hold to +0.050 ns,
  and left 198 slew and 11 load misses.
- Run 21 estimated the clock nets on Metal4 from the tree stage on.
  Global routing's repair then found 141 hold misses in place of 901, and
  its incremental routing passed. It was meant to route the clock nets on
  Metal4 and Metal5 as well, but did not (see the correction below).

Run 21
------

Run 21 is run 19 from its placement on, with the clock nets estimated on
Metal4 from the tree stage on (``g125/flow/cts_pre.tcl``). It ran in a
clone of the repository on CPUs 8 to 14.

Correction, found while run 22 was read: run 21 did not route its clock
nets on Metal4 and Metal5. The flow sources ``FASTROUTE_TCL`` at the
floorplan stage and keeps the routing layers and adjustments in the
database. Run 21 reused run 19's floorplan, which had sourced the base
settings (clocks on Metal2 to Metal5), because the grade's floorplan stage
did not hash ``g125/flow/route.mk`` or ``g125/flow/fastroute.tcl``. Its
routed clock nets use Metal2 and Metal3 too. Commit 5cdb2cf adds both files
to that stage's inputs. The improvement over run 19 came from the tree
stage's estimate on Metal4 alone, and record 20 has the first runs that
route the clocks on Metal4 and Metal5.

==================================  ==================  ==================
figure                              run 19              run 21
==================================  ==================  ==================
slow register insertion, mean       not read            2.767 ns
slow registers, least to greatest   2.920 to 3.492 ns   2.484 to 3.029 ns
slow registers 1% to 99%            0.272 ns            0.238 ns
fast registers, least to greatest   1.529 to 2.011 ns   1.119 to 1.395 ns
hold misses at global routing       not run             141
routed, before the closure ECO      -0.601 ns setup,    -0.273 ns setup,
                                    -0.578 ns hold,     -0.601 ns hold,
                                    671 slew misses     84 slew misses
after the closure ECO               -0.067 ns setup,    -0.044 ns setup,
                                    +0.050 ns hold,     +0.050 ns hold,
                                    198 slew and 11     15 slew misses,
                                    load misses         no load miss
==================================  ==================  ==================

Against the plan's targets, run 21's tree after the tree stage met the
mean insertion, the 1% to 99% spread and the least-to-greatest spread at
both corners, and missed the least SRAM lead. Once the SRAM branches had
their tap buffers, the line buffers lagged the register mean by up to
0.305 ns at slow (``u_lb_r2``), against -0.1 ns in the plan. The SRAM loop
check accepted each lag, because it was within that macro's input slack
(0.417 ns for ``u_lb_r2``), and each macro's slacks added up to 0.39 ns or
more.

The closure ECO's figures are its own, on parasitics extracted in a session
of their own. Run 21's routed database still missed hold on 90 endpoints
before the closure ECO, which its first pass repaired with 139 delay
buffers, so hold at 60 ps is not yet met before routing as the plan asks.

Sign-off of run 21 (``signoff run signoff/sgm_engine_125.toml --record``,
in the clone, on 7 CPUs, 51 minutes)::

    FAIL  electrical   7 of 19 items passed, 192 s
    FAIL  slack        38 of 39 items passed, 199 s
            fail setup/func/slow_1p08V_125C: -0.043487 ns (at least 0), u_csr/act_p1[0]$_DFFE_PN0P_/Q to u_path_td/neighbour[64]$_DFF_P_/D; 4 of 17516 endpoints miss, by 0.1118 ns in all
    PASS  drc          3 of 3 items passed, 3028 s
    SIGNOFF FAIL sgm_engine_125 (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Hold, LVS, DRC, antennas, routing, equivalence, the RTL and gate-level
benches, coverage, mutants, clocks and port skew, constraints and IR
passed. The electrical misses are 15 transitions over 0.75 ns, 9 of them on
``u_path_td``'s gated clock tree (worst 1.50 ns) and 6 on data nets beside
column C (worst 0.98 ns), and two clock buffers over the fanout of 8 (the
``clk_ctrl`` root drives 32, ``clkbuf_0_u_census_r/gclk`` 16). The own
checks passed 4 of 4 (hold buffers 0.35%, utilization 54.48%). Run 19's
sign-off, on the database routed without global routing's repair, failed
the same two checks with 198 transitions, 11 loads, 3 setup and 1 hold
endpoint, and passed DRC and LVS.

