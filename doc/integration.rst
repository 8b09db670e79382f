Integration notes
=================

``sgm_engine`` is handed to the chip as a hard block of 3122.88 x 2086.56 um
with a 350 x 350 um keep-out for the chip's PLL at its north-east corner.
Its signals are routed on Metal1 to Metal5, its supply pins are vertical
TopMetal1 straps, and TopMetal2 is left to the chip. These notes give what
the chip must provide around the block and what it can expect from it. The
ports and registers are described in the interface specification.

The clock and IR-drop figures of both revisions come from run 38, which
built the closure and ECO databases of the current RTL from source with an
antenna diode beside every SRAM pin (record 28). The pin and strap positions are those of run 13, read from
its abstract by ``scripts/lef_pins.py``. Figures marked
(run 09) were measured on the closure database of run 09, which had the
same outline, and have not been measured again.

Revisions and steppings
-----------------------

Two revisions of the block are handed off, and each chip stepping must be
built with its own views. Every view of a revision is written by
``make views`` into ``build/views/<variant>/``.

========  ========================  ============  ================  ==========================
stepping  database                  flow variant  hold uncertainty  max transition, data nets
========  ========================  ============  ================  ==========================
A         base, with closure ECO    ``closure``   40 ps             1.0 ns
B         hold-and-transition ECO   ``eco``       60 ps             0.75 ns
========  ========================  ============  ================  ==========================

Clock nets are held to 0.75 ns in both revisions. The ECO leaves the clock
tree, macros, flops and pins as they are, so the pin map and supply pins
below hold for both. Run 38 wrote the views of both revisions. The ECO's
router moved the wires of 12 clock nets beside the nets that it routed
again, so the B revision's insertion delays differ from the base's by up
to 0.02 ns and are given separately below.

125 MHz speed grade
~~~~~~~~~~~~~~~~~~~

The 125 MHz grade is a third revision, built from source under the B
stepping's rules at 8.0 ns (``clk_ctrl`` at 16.0 ns), with the same outline,
pins, supply straps and function. It has not been laid out from the RTL of
the port repair, so no views of it are handed off. ``make views`` writes them
into ``build/views/g125_closure/`` from the flow variant ``g125_closure``,
with the constraints of ``g125/constraints``, once the grade is built.

Clocks
------

``clk_ctrl`` must be ``clk_core`` divided by two, with its rising edge aligned
to every second rising edge of ``clk_core``. The block times the paths
between the two clocks as synchronous paths, so the chip must keep the skew
between the two clock ports within 100 ps in either direction. The block's
constraints add those 100 ps to the uncertainty between the clocks for setup
and hold, on top of the 255 ps and 40 ps of the specification (60 ps in the
B stepping).

The clock pins are on the north edge just west of the keep-out, and the tree
runs from there to the south-west corner, so the insertion delay is large.
The chip's clock tree must balance the block's clock ports against the
figures below. They are measured from the clock port with an ideal edge,
midway between the early and late arrival, and match the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the timing
models.

Base revision (A stepping), run 38:

============  =======  ============================  ====================  ======================
clock         corner   flops, min / mean / max (ns)  SRAM clock pins (ns)  port registers (ns)
============  =======  ============================  ====================  ======================
``clk_core``  slow     2.471 / 2.995 / 3.738         2.027 to 3.472        3.142
``clk_core``  typical  1.591 / 1.914 / 2.339         1.309 to 2.167        1.999
``clk_core``  fast     1.049 / 1.273 / 1.548         0.876 to 1.392        1.357
``clk_ctrl``  slow     3.404 / 3.431 / 3.588                               3.477
``clk_ctrl``  typical  2.241 / 2.261 / 2.352                               2.288
``clk_ctrl``  fast     1.532 / 1.546 / 1.602                               1.611
============  =======  ============================  ====================  ======================

B revision (B stepping), run 38:

============  =======  ============================  ====================  ======================
clock         corner   flops, min / mean / max (ns)  SRAM clock pins (ns)  port registers (ns)
============  =======  ============================  ====================  ======================
``clk_core``  slow     2.468 / 3.000 / 3.744         2.023 to 3.478        3.148
``clk_core``  typical  1.590 / 1.918 / 2.344         1.307 to 2.172        2.003
``clk_core``  fast     1.047 / 1.275 / 1.532         0.875 to 1.395        1.359
``clk_ctrl``  slow     3.407 / 3.434 / 3.591                               3.479
``clk_ctrl``  typical  2.243 / 2.263 / 2.354                               2.289
``clk_ctrl``  fast     1.533 / 1.547 / 1.603                               1.613
============  =======  ============================  ====================  ======================

The first two columns come from ``make views``, and ``clk_core`` reaches
8,131 flops and the 16 SRAMs, ``clk_ctrl`` 115 flops. The last column is
sign-off's mean arrival at the port registers, which includes the
``sg13g2_buf_4`` that the constraints put on every input, with a port skew
of 0.201 ns in the base and 0.208 ns in the B revision (run 38,
``clk_core``, slow, ``func``). Note that ``clk_ctrl`` arrives about 0.33 ns
after the mean of ``clk_core`` at the slow corner. The block times that
difference itself, so the chip only has to hold the two ports within 100
ps.

Resets
------

Both resets are active low and asserted asynchronously. Each must be held low
for at least 16 ``clk_core`` cycles (8 ``clk_ctrl`` cycles) with both clocks
running. The two resets can be applied separately or together in any order.
The offset table keeps its contents through either reset and is undefined
after power-up, so software must write every entry that a frame uses.

The release of each reset is timed as a recovery path into the block's
two-stage synchronizer, with half a period of its clock outside the block
and one period inside. In ``test_mode`` the synchronizers pass the raw
reset, and the tester drives both resets.

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers, and
every port register sits within 350 ps of that mean (201 ps in the
base and 208 ps in the B revision, run 38). The
budgets below are the functional mode's. In scan shift both clocks run at
40 ns and every port has half the period outside the block.

==============================================  ============  ======================  ===================
ports                                           clock         input delay (max/min)   output delay (max)
==============================================  ============  ======================  ===================
``cam_l_*``, ``cam_r_*``                        ``clk_core``  3.0 / 0.0 ns            3.0 ns
``disp_*``                                      ``clk_core``  4.3 / 0.0 ns            4.3 ns
``axil_*``                                      ``clk_ctrl``  7.7 / 0.0 ns            7.7 ns
``irq``                                         ``clk_ctrl``                          8.51 ns
``rst_ctrl_n``, ``scan_in[7]``                  ``clk_ctrl``  8.51 / 0.0 ns
``rst_core_n``, ``test_mode``                   ``clk_core``  4.255 / 0.0 ns
``scan_in[6:0]``                                ``clk_core``  4.255 / 0.0 ns
``scan_out[7:0]``                               ``clk_core``                          4.255 ns
==============================================  ============  ======================  ===================

The block assumes an ``sg13g2_buf_4`` driver and a 10 fF load on every port,
and every output minimum delay is 0.0 ns. ``test_mode`` is static in both
timed modes (0 in functional mode, 1 in shift). ``scan_en`` is 0 in
functional mode. In shift it has the shift mode's budget of 20.0 / 0.0 ns,
which times its switch before and after each capture edge at every
scan-enable pin.

Pins
----

Signal pins are 1.0 x 0.3 um on Metal3 along the west and east edges, and
0.3 x 1.0 um on Metal2 along the north and south edges. Positions are the pin
centres in the block's coordinates (run 13).

=====  ==========================================================  ======  =====================  ========
edge   ports                                                       layer   span (um)              pitch
=====  ==========================================================  ======  =====================  ========
west   ``cam_l_*``                                                 Metal3  y 1785.84 to 1849.68   3.36 um
west   ``cam_r_*``                                                 Metal3  y 236.88 to 300.72     3.36 um
north  ``clk_core``, ``clk_ctrl``                                  Metal2  x 2758.08 and 2762.88  4.8 um
east   ``disp_*``                                                  Metal3  y 1652.70 to 1716.54   3.36 um
south  ``axil_*``, ``irq``                                         Metal2  x 2095.68 to 2604.48   4.8 um
south  ``rst_core_n``, ``rst_ctrl_n``, ``test_mode``, ``scan_en``  Metal2  x 2041.44 to 2055.84   4.8 um
south  ``scan_in[7:0]``, ``scan_out[7:0]``                         Metal2  x 204.00 to 2923.68    4.8 um
=====  ==========================================================  ======  =====================  ========

The disparity pins end 20 um below the keep-out. Each chain's scan pair sits
at the foot of its chain's stripe of the core, moved clear of the AXI4-Lite
pins.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its pins are
vertical TopMetal1 straps, 3.0 um wide at a pitch of 90 um for each net.
The strap centres are at x = 30.08 um plus multiples of 90 um for ``VSS``
(35 straps) and x = 75.08 um plus multiples of 90 um for ``VDD`` (34 straps),
in run 13. They run from y = 6.93 um (``VDD`` and 18 ``VSS`` straps: 7.34 um)
to 2079.22 um (four ``VSS`` straps: 2079.63 um), except the eight straps
under the keep-out, which stop at y = 1735.65 um (``VDD``) and 1734.92 um
(``VSS``). Both nets also have a few short TopMetal1 pieces among their pin
shapes.

You must join the straps from TopMetal2, crossing every strap of both nets
with TopVia2 at least every 200 um along its length. The strap sizing
assumes that spacing. The SRAM array supply (``VDDARRAY!``) is joined to
``VDD`` inside the block.

The static drop is limited to 3% per rail (36 mV), and the block takes 1%
(12 mV) of it, which leaves 2% (24 mV) for the chip's grid down to the
block's TopMetal1 straps. In run 38 the base revision's own drop was at
most 1.95 mV (0.16%) at 66.6 mW, and the B revision's 1.91 mV (0.16%) at
66.7 mW, with every TopMetal1 pin shape taken as an ideal
source.

Keep-out
--------

The keep-out spans (2772.88, 1736.56) to (3122.88, 2086.56) um in the block's
coordinates. It holds no cell, macro, signal wire or grid metal of the block.
The block's outline includes it, so the PLL lies inside the outline of the
block, and your placement check must allow that overlap. The abstract leaves
the keep-out open on every layer.

Antennas
--------

Every SRAM input of the block has an ``sg13g2_antennanp`` on its net within
30 um of the pin, and so does every gate that an SRAM output drives
(5,408 pins in both revisions of run 38, ``make macro-diodes``). The kit's antenna rule
counts a driver or a diode only from the metal layer that joins it to the
gate, and an SRAM input brings its own wire inside the macro (the LEF
gives ``A_ADDR[1]`` 7.774 um2 of Metal2 over 0.201 um2 of gate, a ratio of
39), which the GDS holds and ``check_antennas`` does not count that way. The diodes are placed after
the repairs of global routing. A data net that has no room for another load
under the fanout limit of 8 first gives the SRAM pin an ``sg13g2_buf_4`` of
its own (19 pins). The closure ECO keeps a diode beside each pin
whose net it changes, and the B revision's ECO, which may add no diode,
joins the diode that stood beside a pin to the pin's new net.

The stricter copy of the kit's antenna deck (``make antenna-strict``) found
no gate over the rule in the GDS of either revision (run 38), with the
SRAMs' own gates and wires counted. Both revisions passed sign-off's
antenna check with no net over a rule, and the flow's diodes are in the
netlists. The B revision's ECO in run 38 split 29 nets at their failing
gates with an ``sg13g2_buf_16``.

The abstract has no antenna figures (no gate or diffusion area on any pin),
so a chip-level antenna check cannot see the gates behind the block's
inputs, and in run 13 only 2 of its 118 input pins (``scan_in[3]`` and
``scan_in[7]``) had a diode on the port net; run 38's netlists were not
counted. Before global routing, place an ``sg13g2_antennanp`` beside each
input pin of the block, and beside each chip gate that a block output
drives. Then check the chip's GDS with the stricter deck, because the
router's check reads only the abstract and the kit's deck counts a diode
that only a higher metal joins.

Hand-off views
--------------

``make views`` writes the views of the closure and ECO databases, and fails
if either database or any view is missing or empty. Give
``VIEW_VARIANTS=closure`` for one revision. It runs on two CPUs (``VIEW_CPUS``
and ``VIEW_THREADS``) and took 157 s for the base revision and 174 s for
the B revision in run 38.

=================================  ==============================================================
file                               contents
=================================  ==============================================================
``sgm_engine.gds``                 the layout, SRAMs merged
``sgm_engine.lef``                 abstract with the pins and supply straps, Metal1 to TopMetal1
                                   blocked over the block except the keep-out, TopMetal2 free
``sgm_engine.v``                   netlist without fill and decap cells, antenna diodes kept
``sgm_engine_<corner>.spef``       parasitics at each corner, wire capacitance x 1.12 slow,
                                   x 1.0 typical and x 0.88 fast
``sgm_engine_<corner>.lib``        functional-mode timing model at each corner
``sgm_engine_<mode>.sdc``          the constraints of each mode (``func`` and ``shift``) as
                                   sign-off reads them, in one file
=================================  ==============================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and the SRAMs' fast view is the kit's
``fast_1p32V_m55C``. Each model is written in an OpenROAD session that loads
only its own corner, because with several corners loaded the fast model
takes the slow clock-to-output and hides hold misses at the chip level. The
models are written from the functional constraints without port drivers
and loads, so that no driving cell is counted into their arcs. They carry
neither the block's uncertainty nor its derates, so the chip's own apply.
The SPEF is extracted with the platform's rules and agrees with sign-off's
own extraction (run 09).

Each mode's SDC is written by OpenROAD after it reads the constraints on the
final database with the typical SPEF, so it holds plain numbers and sources
no file. Every port delay counts from one register's clock pin
(``-reference_pin``) near the mean clock arrival, so it follows the tree at
any corner. The reset recovery bounds (``set_max_delay`` from ``rst_core_n``
and ``rst_ctrl_n``) hold the typical mean arrival, which makes them about
1.2 ns pessimistic at the slow corner and 0.7 ns optimistic at the fast
corner. The models have only functional-mode arcs.
