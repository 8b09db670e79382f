ECO repeatability
=================

Runs 14 and 15 built the B-stepping ECO from the same closure database with
8 threads on CPUs 0 to 7, and their first passes differed in one resized
cell. A clean-checkout ``make signoff`` of the release commit repeated run
15 exactly. Run 14 ran at commit dceccca, where ``eco/eco.tcl`` sourced
``flow/eco_route.tcl``. From commit 931a8cd it sources
``eco/eco_route.tcl``, which wraps the same procedures and defines others.
The sourced file defines procedures only, and the first legalization of
resized cells comes before any of them is called.

Run 16 repeated the first pass alone on run 15's closure database and
parasitics, at commit 931a8cd with ``eco/eco.tcl`` as at dceccca, the same
thread count and CPUs, writing to another folder. It was stopped once the
pass had listed the nets that it touched.

================================  ============================  ============================  ============================
first pass                        run 14 (dceccca)              run 15 (931a8cd)              run 16 (dceccca's eco.tcl)
================================  ============================  ============================  ============================
cells added by repair             342                           342                           342
first legalization refused        24 cells                      25 cells, ``place23727``      24 cells
                                                                among them
second legalization refused       none                          none                          ``place23727``
nets touched                      1,033                         1,031                         1,031
================================  ============================  ============================  ============================

The repair before legalization printed the same lines in all three runs.
With run 14's script, the first legalization refused exactly run 14's 24
cells, so the script change explains that difference. The second
legalization then refused ``place23727``, which run 14's second one placed,
and the pass ended with run 15's cells and nets. So the same script and
inputs gave two different second legalizations (runs 14 and 16), and the
detailed placer's rip-up step depends on something besides the database,
the scripts and the thread count. What it depends on was not found. The
README keeps the item open in that form.
