Rebuild with the ingress fix, and closure by class
==================================================

Run 11 rebuilt the block from a copy of the tree of commit 259e773 (the RTL
with the ring-slot fix and the flow changes below) through global
routing, with 8 threads on CPUs 0 to 7. Run 12 took run 11's synthesis,
floorplan and placement unchanged (the stage hashes matched) and repeated
the clock-tree stage with the SRAM lead correction of commit 4df1c3f,
then routed, ran the closure ECO of commit 729f335 and the whole sign-off.
Run 12 ran its stages with 8 threads; global routing and detailed routing
were moved from CPUs 11 to 14 to CPUs 0 to 7 and 11 to 14 while they ran.

Base flow
---------

==========================  ============  ================================================
stage                       time          result
==========================  ============  ================================================
synthesis and floorplan     66 s          run 11
placement                   425 s         run 11, setup +0.011 ns; 138 of 992 SRAM read nets buffered
clock trees                 326 s         setup +0.005 ns, hold +0.050 ns after repair
global routing              844 s         no overflow, 16.9% of capacity, 4.68 m of wire; setup -0.169 ns estimated
detailed routing            908 s         no violation
final stage and GDS         213 s
closure ECO, two passes     3,200 s       every signal net routed again, five times in all
==========================  ============  ================================================

The clock tree of this run is in the record of run 10.

Classes
-------

SRAM read-data load
   Run 09 failed three ``A_DOUT`` pins of ``u_td1`` at up to 75.6 fF
   against 64 fF. Placement now buffers each read-data net whose estimated
   load passes 40% of the limit, beside the macro (138 of 992 nets in
   run 11). Sign-off's capacitance items all pass in run 12, so that
   pending row is gone. The other 15 macros' outputs were checked in the
   same run.

Slew
   Slew is repaired to 70% of the limit at placement and global routing,
   and to 70% in the closure ECO. ``flow/slew_report.tcl`` counts the pins
   at the slow corner with sign-off's parasitics:

   ==========================  ==========  ==========
   pins over                   run 09      run 12
   ==========================  ==========  ==========
   0.75 ns                     175         81
   1.0 ns or an SRAM limit     30          31
   clock-tree pins, 0.75 ns    5           0
   ==========================  ==========  ==========

   The routed base before the ECO had 53 pins over 1.0 ns, nearly all in
   ``u_path_td`` (worst ``_7186_/A2``, 1.413 ns). The ECO repairs them, and
   the worst left are SRAM data inputs of ``u_td2`` and ``u_td3`` (1.471 ns
   against 0.595 ns) whose drivers lie far from column C. Placing the
   top-down path's logic next to column C was not tried.

Setup
   Run 09's last endpoint (``u_ingress_l/beat_valid`` to
   ``u_linebuf_l/buffer_word[0][102]``, a registered beat valid that
   enables 128 flops of the line buffer's word register) is no longer
   among the misses. Run 11's global routing showed the SRAM address paths
   from ``u_coord`` failing by 0.33 ns, caused by the SRAM lead (see run
   10). In run 12 the routed base read -0.082 ns on 2 endpoints, and the
   closure ECO left -0.199 ns on 9 (``u_csr/cfg_enable`` to
   ``u_linebuf_r/buffer_word[0][30]``).

Hold
   Hold passes at every corner in both modes with 40 ps after the ECO. The
   routed base before it missed by 0.072 ns on 46 endpoints at the fast
   corner, all SRAM data inputs of ``u_linebuf_r``.

Closure ECO
-----------

Incremental routing failed (record 11), so each pass routes every signal
net again. The ECO's own report after routing is not a guide here: it read
-1.959 ns and -1.118 ns after its two passes, while the next pass's fresh
load read -1.015 ns and sign-off read -0.199 ns::

   ECO: before: setup WNS -0.082 ns TNS -0.10 ns (2 endpoints), hold WNS -0.068 ns TNS -1.70 ns (56 endpoints)
   ECO: 1320 nets touched by repair, every signal net routed again
   ECO: before: setup WNS -1.015 ns TNS -84.49 ns (291 endpoints), hold WNS 0.011 ns TNS 0.00 ns (0 endpoints)
   ECO: 226 nets touched by repair, every signal net routed again

The first pass's repair left ``fanout31635``, an ``sg13g2_buf_1``, driving
0.285 pF after routing (1.38 ns), because a new net has only an estimate
when it is repaired. Its antenna loop routed every net again after each of
its three rounds and still left one net; sign-off finds two.

Sign-off
--------

``signoff run signoff/sgm_engine.toml --record`` on the closure database of
run 12 (in the run's own folder, which has no lock beside it, so the lock
check read N/A there; CI compares the lock):

==========  ===============================================================
check       result
==========  ===============================================================
slack       open: setup -0.199 ns on 9 endpoints; hold passes
electrical  fail: 31 pins over their slew limit at the slow corner
antenna     fail: 2 nets over the Metal2 ratio (253.8 and 248.9)
routing     fail: Min_Area on Metal2 (8,586), Metal3 (814), Metal4 (397)
drc         fail: 53,641 markers, minimum area on Metal2 to Metal4 and 18
            width and space markers on Metal2 at SRAM pin rows
goals       fail: die 6,518,080 um2 against at most 6,516,100 um2
lvs, rtl    pass; 22 checks pass in all
others      see the table in the README
==========  ===============================================================

The verdict was ``SIGNOFF FAIL sgm_engine (not signed off): 22 passed;
failed: routing, antenna, drc, electrical, goals; open: slack``. Each miss
stands in ``signoff/pending``. The die grew by one site because the
ring-slot fix added cells and the outline script derives the core from the
cell area; it now holds the core at the size frozen at RTL freeze. Compared with run 09, run 12 has
the functional fix and no load misses, but worse setup and new routing and
antenna misses from the closure ECO's full rerouting. The routed base of
run 12 before the ECO was checked for slack and electrical only.
