Flow runs
=========

Setup figures are at the slow corner with the implementation constraints,
5% derates and the 255 ps uncertainty. Hold before the clock tree is with
ideal clocks. From run 08 on, the figures are sign-off's, with extracted
parasitics and the functional constraints, hold at the worst corner, and
the DRC count from the kit's deck. Area is the standard-cell area after the
stage.

===  =================================  ===============  ==========  =========  ===================  ==========  =========  ============
run  record                             stage reached    WNS (ns)    TNS (ns)   hold WNS (ns)        overflow    DRC        area (um2)
===  =================================  ===============  ==========  =========  ===================  ==========  =========  ============
01   first placement                    placement        -0.962      -11.58     -0.618 (ideal)       not run     not run    1,058,873
02   placement with setup repair        placement        -0.028      -0.04      -0.661 (ideal)       not run     not run    988,579
03   placement after the split stages   placement        +0.088      0.00       -0.660 (ideal)       not run     not run    993,939
04   placement at 24 disparities        placement        +0.228      0.00       -0.665 (ideal)       not run     not run    943,833
05   placement from a clean checkout    placement        +0.234      0.00       -0.664 (ideal)       not run     not run    944,891
06   bench and mutants on the RTL       RTL              not run     not run    not run              not run     not run    not run
07   clock trees                        clock tree       -0.056      -0.11      +0.048               not run     not run    1,022,110
08   routing and first sign-off         sign-off         -0.081      -0.25      -0.100               0           0          1,039,746
09   clean rebuild and closure ECO      sign-off         -0.004      -0.004     +0.033               0           0          1,035,282
10   clock tree built whole (trial)     clock tree       not read    not read   not read             not run     not run    not read
11   rebuild with the ingress fix       global routing   -0.332      -1.9       +0.036 (estimated)   not read    not run    not read
12   closure by class, sign-off         sign-off         -0.199      -0.72      +0.040               0           53,641     1,043,848
13   closure ECO, incremental routing   sign-off (pass)  +0.031      0.00       +0.039               0           0          1,047,426
14   release run, base revision         sign-off (pass)  +0.031      0.00       +0.039               0           0          1,047,426
14   release run, B-stepping ECO        sign-off (fail)  +0.043      0.00       +0.020 (60 ps)       0           0          1,055,665
15   release run, base revision         sign-off (pass)  +0.031      0.00       +0.039               0           0          1,047,426
15   release run, B-stepping ECO        sign-off (pass)  +0.040      0.00       +0.009 (60 ps)       0           0          1,055,928
16   ECO repeatability (first pass)     ECO placement    not read    not read   not read             not run     not run    not read
17   grade trial, first placement       clock tree       -0.149      -1.30      +0.050 (60 ps)       not run     not run    not read
17   grade trial, address seeds         global routing   -0.638      not read   +0.043 (60 ps)       0           not run    not read
18   grade, first full run              routed           -0.706      -1.22      -0.299 (60 ps)       0           not run    not read
19   grade, tree and strip fixes        sign-off (fail)  -0.067      -0.08      -0.001 (60 ps)       0           0          not read
20   grade, strip without seeds         global routing   stopped     stopped    stopped              0           not run    not read
21   grade, clock estimate on Metal4    sign-off (fail)  -0.043      -0.11      +0.038 (60 ps)       0           0          1,103,435
22   grade, channel feed (stopped)      routed           -0.301      -2.81      -0.047 (60 ps)       0           not run    not read
23   grade, channel feed and splits     sign-off (fail)  -0.001      -0.001     +0.038 (60 ps)       0           0          1,103,569
24   grade, detour buffers (failed)     global routing   stopped     stopped    stopped              45          not run    not read
25   grade, transition step (failed)    routed           -0.803      -19.99     +0.041 (60 ps)       0           not run    not read
26   release run 1.1, base revision     sign-off (pass)  +0.031      0.00       +0.039               0           0          1,047,426
26   release run 1.1, B-stepping ECO    ECO, MD5 failed  not run     not run    not run              0           not run    1,055,941
26   release run 1.1, grade             sign-off (open)  -0.001      -0.001     +0.038 (60 ps)       0           0          1,103,569
27   grade, transition step             sign-off (pass)  +0.083      0.00       +0.036 (60 ps)       0           0          1,104,404
28   port repair, base build            closure          +0.054      0.00       +0.051 (impl.)       0           not run    not read
29   port repair, ECO first pass trial  ECO first pass   not read    not read   not read             not run     not run    not read
30   port repair, base revision         sign-off (fail)  not read    not read   not read             0           stopped    not read
30   port repair, B-stepping ECO        ECO, stopped     not run     not run    not run              not run     not run    not run
31   port repair, base revision         sign-off (pass)  +0.042      0.00       +0.036               0           0          1,054,041
31   port repair, B-stepping ECO        ECO, stopped     not run     not run    not run              not run     not run    not run
32   port repair, B-stepping ECO        ECO, stopped     +0.112      0.00       -0.003 (60 ps)       not run     not run    not read
33   port repair, base revision         sign-off (pass)  +0.042      0.00       +0.036               0           0          1,054,041
33   port repair, B-stepping ECO        sign-off (pass)  +0.199      0.00       +0.022 (60 ps)       0           0          1,062,937
34   pairing mend, base revision        sign-off (pass)  +0.118      0.00       +0.034               0           0          1,060,023
34   pairing mend, B-stepping ECO       sign-off (pass)  +0.151      0.00       +0.028 (60 ps)       0           0          1,068,275
35   reset pairing, first closure       sign-off (fail)  +0.054 (1)  0.00       +0.007 (1)           0           not run    not read
35   reset pairing, base revision       sign-off (pass)  +0.057      0.00       +0.023               0           0          1,061,393
35   reset pairing, B-stepping ECO      sign-off (fail,  +0.057 (1)  0.00       +0.002 (1, 60 ps)    not run     not run    not read
                                        not ended)
36   port pass, closure tries           sign-off (fail,  +0.058 (1)  0.00       +0.007 (1)           0           not run    not read
                                        stopped)
36   port pass, base revision           sign-off (pass)  +0.063      0.00       +0.022               0           0          1,062,416
36   port pass, B-stepping ECO          sign-off (pass)  +0.033      0.00       +0.004 (60 ps)       0           0          1,071,381
37   SRAM diodes, base revision         sign-off (pass)  +0.071      0.00       +0.022               0           0          1,092,154
37   SRAM diodes, B-stepping ECO        ECO, stopped     +0.003 (1)  0.00       +0.002 (1, 60 ps)    not run     not run    not read
38   repair mend, base revision         sign-off (pass)  +0.071      0.00       +0.022               0           0          1,092,154
38   repair mend, B-stepping ECO        sign-off (pass)  +0.017      0.00       +0.002 (60 ps)       0           0          1,101,085
===  =================================  ===============  ==========  =========  ===================  ==========  =========  ============

(1) By the ECO's own extraction with the implementation constraints; the
sign-off on that database failed port skew (run 35's first closure), or
failed it and was stopped before DRC ended (run 35's B-stepping ECO), or
failed clock slew and data transition and was stopped (run 36's second
closure try), or ended before the ECO's fourth pass stopped (run 37's
B-stepping ECO, after its third pass).
