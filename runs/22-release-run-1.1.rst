Release run of release 1.1 (run 26)
====================================

Run 26 is ``make signoff`` from a clean clone of commit 84e7d2e, with an
empty ``build`` folder, started at 22:13 UTC on 15 CPUs, at the start of a
session. It ran beside runs 25 and 27 (record 21) and the sign-off of run
27, which ran at the lowest priority where they shared CPUs, so its stage
times are upper bounds. It ended after 3 h 09 min with ``make`` failing:
the B stepping's database did not match release 1.0's MD5.

Stage times
-----------

=============================================  ==========================  ==========
stage                                          CPUs                        time
=============================================  ==========================  ==========
base, synthesis through ``closure-finish``     0 to 7                      57 min
  of it: placement, tree, global route, route  0 to 7                      6, 3, 7, 16 min
  of it: closure ECO                           0 to 7                      19 min
grade, synthesis through ``g125-final``        8 to 14                     111 min
  of it: placement, tree, global route, route  8 to 14                     7, 4, 8, 17 min
  of it: closure (two passes)                  8 to 14                     69 min
B stepping's ECO (``make eco``)                0 to 7                      59 min
base sign-off                                  8 to 11                     53 min (DRC 3,178 s)
grade sign-off                                 12 to 14                    65 min (DRC 3,797 s)
own checks, ECO figures, views, pictures       12 to 14 and others         13 min
=============================================  ==========================  ==========

Results
-------

==========================================  ===========================================================
item                                        result
==========================================  ===========================================================
MD5 ``base/5_route.odb``                    OK (9e82550a0583f72c299fcc0f79fdff41)
MD5 ``closure/6_final.odb``                 OK (f3b0210ee396ad88d6e19891d5e8df6e)
MD5 ``eco/6_final.odb``                     FAILED; ``make release-md5`` stopped the B sign-off
base sign-off                               ``SIGNOFF PASS sgm_engine: 29 passed``
B sign-off                                  not run (the MD5 check failed first)
grade sign-off                              ``SIGNOFF OPEN sgm_engine_125 (not signed off): 27 passed;
                                            open: slack, electrical``
own checks                                  4 of 4 on each of the three databases
ECO figures (on this run's B database)      PASS: 433 added (0.68%), 205 resized, 82 moved, largest
                                            4.75 um, frozen set unchanged, hold share 2.50%
views                                       ``views: PASS 11 views for each of closure eco g125_closure``
pictures                                    base closure database, grade placed and final by unit
``runs/signoff.csv``                        base rows unchanged; the grade's rows now run 26's
==========================================  ===========================================================

The grade's sign-off reproduced run 23 (record 20): setup -0.001198 ns on
one endpoint and 8 pins over 0.75 ns at slow, each under its pending row of
that commit, hold +0.038 ns with 60 ps at the fast corner, port skew
0.315 ns, IR 0.15% (1.76 mV) at 67.0 mW, DRC and LVS clean, bench,
coverage, mutants and gate-level simulation at 8.0 ns passing. Its
two-pass closure database has run 23's MD5 (c4de5fe7d2bf3c90f513aa9e9a695b63),
which record 21's transition step takes as its input. The grade's views
give ``clk_core`` insertion at slow 2.109 / 2.416 / 3.317 ns (least, mean,
greatest over 8,030 flops), the same as run 23's.

The B stepping's database
-------------------------

The base closure database matched, so the ECO started from release 1.0's
input. Its first pass repaired the same way (342 cells added, 203 resized)
and then legalized the resized cells with a different outcome: release
1.0's run refused 25 of them in its first legalization, ``place23727``
among them, and this run refused 24, so ``place23727`` took its new size.
The pass then routed 1,034 nets again instead of 1,031, and every later
pass differed: 433 cells added in all against 428, 205 resized against 201.
This is the legalization that record 16 found not repeating (runs 14 and
15, the same cell).

Four more first passes from this run's inputs, stopped after their
legalization (in ``/var/cache`` clones, at 8 threads), gave three different
sequences, two of them with the kernel's address randomization off
(``setarch -R``)::

    plain, twice        24 refused with place23727, then place23728 refused at the second try
    setarch -R, first   25 refused, place23727 and place23728 among them
    setarch -R, second  24 refused with place23728, then place23727 refused at the second try

All four ended with both cells keeping their old size and 1,031 nets
routed again, as release 1.0's pass did; this run's pass is the one that
placed ``place23727``. The outcome of the placer's rip-up step varies from
run to run with the same inputs and thread count, and not only with the
address layout. Its cause was not found. Changing the ECO's legalization to
remove it would change the B database, which would be a new stepping, so
it stays as it is and is listed open.

What was not checked
--------------------

- The B revision was not signed off in this run, and its released database
  was not rebuilt. Release 1.0's sign-off of it (run 15) stands.
- The grade is not signed off: commit 84e7d2e has no transition step. Record
  21 gives the step of commit c751719 on the same database.
