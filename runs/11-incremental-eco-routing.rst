Incremental routing in the ECOs
===============================

In run 09 each pass of the closure ECO stopped its incremental routing on
the router's own wires and routed every signal net again (17 minutes a
pass), which moved the slack that the pass had just repaired. This record
gives the cause and the fix, and the passes of run 12.

Cause
-----

The router stops on reading back wires of a routed database::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(43.82, 198.77) end=(44.16, 199.5), layer Metal2 on net net8260
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(25.595, 339.03) end=(25.92, 338.52), layer Metal2 on net net1309

Of the 222 nets named in the logs of run 09, all but a few end on an SRAM
pin: the begin points lie on the pin row of a macro (y = 198.77, 339.03,
725.23, 947.73, 1361.33, 1747.53 and 1887.79 um). The macros' pins sit at
every offset from the Metal2 track grid (the x positions of the 348 pins of
the 512 x 64 macro, taken modulo the 0.48 um pitch, spread evenly over it),
so the router reaches each one with a short jog from a pin access point.
Decoded from the database, such a wire is orthogonal::

   net8260 path Metal2 (43820 198770 ext) (43820 199500)
   net8260 path Metal2 (43820 199500) (44160 199500)
   net8260 path Metal2 (44160 199500) (44160 206640)

but the router reads the extended pin point and the jog as one segment,
from (43.82, 198.77) to (44.16, 199.5). The first detailed routing writes
these wires without complaint, and only a later run of the router on the
same database reads them back.

The chip's ports were not the cause. A query of every signal port against
its layer's track grid found all 189 on track. ``flow/pins.tcl`` now snaps
each pin to the track grid of its layer by query, so that an outline or
pitch change can't move one off it.

Attempts
--------

Three ways of routing only what an ECO changed were tried in run 12's
closure ECO, each on the routed database of run 12 after the same repair
(1,100 nets touched):

1. Route the touched nets, and where the router stops, the nets that it
   names. The router named 111, 102 and 100 nets in the first three
   attempts, a few minutes each, out of some 5,200 nets whose wires end in
   a pin extension (counted by decoding every wire), so it would have run
   out of attempts. The run was stopped.
2. Remove, with the touched nets, the wires of every net with a pin
   extension (5,127), after ``global_route -end_incremental``. The router
   read the database, routed for 17 minutes and then stopped::

      Error: checkConnectivity break, net act_height\[1\]
      [ERROR DRT-0206] checkConnectivity error.

   6,184 of the 6,227 routed nets were left unconnected: their new segments
   do not reach the pins.
3. The same, with the wires removed ahead of ``global_route
   -end_incremental``, as the kit's notes give for a metal-only ECO. The
   result was the same, 6,185 nets unconnected.

The cause of the unconnected routes was not found. The router works when
every signal wire is removed, as in run 09.

Fix
---

``flow/eco_route.tcl`` holds the routing of both ECOs: the lookup of the
nets that the router names, the list of nets with pin extensions, and the
removal of every signal wire. The closure ECO routes every signal net again
on the guides, as in run 09, and repairs setup with 0.1 ns and hold with
0.05 ns in hand so that the shift that rerouting brings leaves slack. Each
pass lists the nets that its repair touched and reports setup and hold
after a fresh extraction of the routed result. Incremental routing stays
open, and the README lists it with this record as its reason.
