Placement with setup repair
===========================

This run followed the changes from the first placement: a 30% growth
allowance in the outline, the half-density strips released before detailed
placement, and a setup repair with a second legalization after it. The RTL
had meanwhile gained clock gates on the cost history and the census window,
which took the design to 44,292 logic cells (2,851 ABC buffers apart),
8,382 flops and 0.725 mm2.

The outline came out almost unchanged, because the smaller RTL offset the
larger allowance::

   Outline: logic cells 725488 um2, 8382 flops (+121666 um2 for scan)
   Outline: core 3117.60 x 2079.00 um, expected utilization 54.0%
   Macros: columns A1 10.08, A2 874.56, C 1972.80, A2-C gap 313.76 um

Global placement took 410 s and buffered 798 nets. After detailed
placement, 23 endpoints missed setup, and the repair closed all but two
with 11 buffers, 16 upsized cells and 13 pin swaps::

   [INFO RSZ-0094] Found 23 endpoints with setup violations.
   worst slack max -0.028
   tns max -0.045

Both remaining endpoints are in ``u_cost``, from ``group[0]`` to
``cost_value[22]`` and ``cost_value[11]``, through 44 levels of logic that
stay inside the unit. The next worst paths run inside ``u_path_td``, from
``tree_valid`` to ``neighbour`` (36 to 40 levels), with 0.016 ns to spare.

The gate after global placement passed, and so did every floorplan and scan
check on the placed database. The sign-off command's early run on
``3_place.odb`` passed its lock, sdc, constrained and exceptions checks in
both modes.

==============================  ===============  ===============
figure                          run 01           run 02
==============================  ===============  ===============
logic cells after synthesis     51,565           44,292
core (um)                       3115.2 x 2079.0  3117.6 x 2079.0
utilization after placement     53.3%            52.2%
setup WNS, slow corner          -0.962 ns        -0.028 ns
setup TNS, slow corner          -11.58 ns        -0.04 ns
violating endpoints             40               2
hold WNS, ideal clocks          -0.618 ns        -0.661 ns
scan chains                     1,054 to 1,055   1,039 to 1,040
place stage                     about 16 min     650 s
==============================  ===============  ===============

The placement gate was also run once on a damaged copy of the global
placement (a flop with its clock and supply pin cut, ``u_td0`` moved into
the keep-out, and an SDC warning for a missing port in the log), and it
failed on all four counts. The floorplan check failed as intended on the
copy that ``make check-floorplan-fault`` writes.

Hold is negative at the SRAM inputs, as expected before the tree, and is
left to the clock-tree stage. Global routing was not run, so routing
overflow is unknown.
