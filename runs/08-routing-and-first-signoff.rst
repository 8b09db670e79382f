Routing and the first sign-off run
==================================

This run took the clock trees of run 07 through global and detailed
routing, fill cells and the GDS, and ran the whole sign-off command on the
result, as it came out of the router. It decided the last RTL change, the
constraint change for ``test_mode``, the repair margins and the closure ECO
of run 09.

Routing
-------

Global routing needed its extra iterations but ended with no overflow, at
17% of the adjusted capacity::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          361944        114557           31.65%             0 /  0 /  0
   Metal3          627982        197998           31.53%             0 /  0 /  0
   Metal4          882682         80349            9.10%             0 /  0 /  0
   Metal5         1065097        102528            9.63%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4655167 um

Repair at global routing left setup at -0.068 ns on two endpoints, both
``clk_ctrl`` registers of the configuration feeding ``u_coord`` on
``clk_core``, and four hold misses from ``scan_en`` to ``clk_ctrl`` registers
that only the implementation constraints time. Antenna repair placed diodes
for 215 violations over five rounds. Detailed routing reached zero
violations, one more antenna round rerouted the diodes' nets, and the
checker found no antenna violation::

   grt: done in 537 s
   route: done in 773 s
   [INFO ANT-0002] Found 0 net violations.

Extracted at nominal RC, setup met by 0.246 ns, and hold missed by up to
0.203 ns on 52 endpoints, most at line-buffer data inputs, whose SRAMs have
no clock lead.

Sign-off
--------

``signoff run`` on ``6_final.odb`` and ``6_final.gds`` of this run (out
folder ``run07``):

============  ======  ==============================================================
check         result  what failed
============  ======  ==============================================================
structure     FAIL    constant response bit 0, disparity bit 5 and bit 15; unread
                      address bits 1:0
electrical    FAIL    slew over 1 ns on 893 pins at the slow corner (``test_mode``
                      net 3.9 ns, 493 pins on long routed nets); 15 SRAM outputs over
                      their 64 fF
slack         FAIL    setup -0.081 ns on 5 endpoints; hold -0.100 ns on 35 (slow),
                      -0.076 ns on 41 (fast)
clocks        FAIL    5 register clock pins over 150 ps at the typical corner, up to
                      490 ps
rtl           FAIL    146 register bits named differently in the netlist and the RTL
============  ======  ==============================================================

Lock, design, size, bench, gatesim (24 items), coverage, mutants, equiv,
crossings, placement, macros, grid, routing, antenna, power, ir (0.15% on
VDD), lvs, corners, parasitics, sdc, constrained and exceptions passed.

Fixes
-----

- The structure items are what the specification makes so, and are listed
  under ``[[allow]]`` with that reason.
- The ``test_mode`` net had no buffer because the implementation
  constraints held it constant, and repair skips constant nets. It is free
  again and timed from the clock edge.
- Routed nets ran longer than their estimates, and sign-off's slow corner
  takes 12% more capacitance than the flow's rules, so placement and global
  routing now repair slew and load with 20% in hand.
- One clock pin hung on a 430 um tree wire (``u_path_td/capture[0][268]``,
  490 ps at the typical corner). The closure ECO gives every clock pin over
  0.2 ns at the slow corner a buffer beside it.
- The rtl check failed on names only: synthesis turned the unpacked arrays
  ``byte_count``, ``neighbour`` and ``penalty`` into memories, merged pairs
  of words and named the flops after the merged words
  (``byte_count[0][24..47]`` for the RTL's ``byte_count[1][0..23]``). Equiv
  against the synthesized netlist and gatesim passed. The arrays are now
  packed, which keeps them plain registers.
- The remaining setup and hold misses go to the closure ECO on the routed
  database.
