Runs
====

Every run of the flow that decided something. Figures are at the slow corner
(1.08 V, 125 C). Placed trials use placement parasitics and ideal clocks, and
their hold is before any clock tree. The routed pass gives sign-off's figures
(extracted, propagated clocks). Overflow is the global-route estimate where
one was made, DRC the detailed router's count. Area is the die.

========  =========  ============  ==========  ========  ==========  ========  ====  ===========  ===========
Run       Commit     Stage         WNS (ns)    TNS (ns)  Hold (ns)   Overflow  DRC   Die (mm2)    Logic cells
========  =========  ============  ==========  ========  ==========  ========  ====  ===========  ===========
trial 1   (a)        placed        -5.435      -842.1    -0.638      61 cells  none  3.273        66,051
trial 2   ad3dd6e    placed        -8.568      -1691.6   -0.630      not run   none  3.525        72,663
trial 3a  85355f1    placed        -6.534      -889.5    -0.629      not run   none  3.424        69,459
trial 3b  85355f1    placed        -6.342      -909.4    -0.641      not run   none  3.307        62,127
trial 4   d741ef0    placed        -2.691      -329.1    -0.651      not run   none  3.852        90,684
trial 5   213a499    placed        -2.388      -119.1    -0.653      not run   none  3.686        78,353
trial 6   ed5d564    placed        -2.030      -85.3     -0.648      not run   none  3.650        78,406
pass 1    ed5d564    routed        -1.936      -127.5    -0.332      87        0     3.650        78,406
trial 7   824bbfe    placed        -2.239      -149.3    -0.655      not run   none  4.107        99,936
trial 9   ea94a6b    placed        -0.402      -7.8      -0.643      not run   none  3.881        90,490
pass 2    e2a947a    placed        -0.434      -9.3      -0.636      not run   none  3.881        91,128
pass 2    e2a947a    routed        -1.773      -78.5     -0.231      18        0     3.881        91,128
CI        3744d69    placed        -0.482      -36.6     not read    not run   none  3.881        not counted
trial 10  e628318    placed        -0.192      -2.4      -0.657      not run   none  3.899        90,697
pass 3    e628318    placed        -0.13       -0.13     not read    not run   none  3.899        90,697
pass 3    e628318    routed        -0.542      -16.8     -0.064      0         0     3.899        90,697
pass 4    cb6d82c    placed        -0.142      -0.41     not read    not run   none  3.899        91,342
pass 4    761104e    routed        -0.488      -9.3      -0.206      0         0     3.899        91,342
pass 5    312fc71    placed (b)    -0.275      -0.452    not read    not run   none  3.899        91,342
pass 5    761104e    routed        +0.129      0         -0.183      0         0     3.899        91,342
release   7934e19    placed        -0.275      -0.452    not read    not run   none  3.899        91,342
release   7934e19    routed (c)    +0.134      0         +0.0008     0         0     3.899        91,647
ECO       02907f7    routed (c)    +0.134      0         +0.0003     none      0     3.899        91,749
control   632d26f    placed        -0.275      -0.452    -0.617      not run   none  3.899        91,342
spares    41e64be    placed        -0.195      -0.293    -0.618      not run   none  3.899        91,342
repair    dc48519    routed (d)    +0.134      0         +0.059      none      0     3.899        not counted
1.1 base  14f7afb    routed (e)    +0.097      0         +0.060      0         0     3.899        91,600
1.1 base  0f4fbbe    routed (f)    +0.095      0         +0.060      0         0     3.899        91,600
1.1 ECO   29aac91    routed (f)    +0.088      0         +0.060      none      0     3.899        91,405
trial L1  (g)        placed        -1.761      -74.6     -0.585      0         none  3.899        106,060
trial L2  (g)        placed        -0.605      -20.6     -0.486      0         none  3.899        106,423
trial L3  7178df8    placed        -0.854      -23.7     -0.537      not run   none  3.899        106,464
trial L4  7178df8    placed (h)    -1.875      -122.0    -0.437      not run   none  3.899        110,398
trial L5  7178df8    placed (h)    -0.804      -9.8      -0.365      not run   none  3.899        106,464
trial L6  (g)        placed        -0.548      -7.9      -0.500      not run   none  3.899        106,092
trial L7  (g)        placed (h)    -1.231      -18.1     -0.531      not run   none  3.899        106,092
trial L8  (g)        placed        -0.459      -10.5     -0.461      not run   none  3.899        106,581
L base    2c88004    routed (i)    -0.693      -13.9     +0.044      0         0     3.899        106,581
L base 2  5c5c131    tree (j)      +0.163      0         not read    0         none  3.899        106,581
L base 2  2525fa4    routed (k)    -0.248      -0.645    +0.042      0         0     3.899        106,580
L base 2  6a3d680    routed (l)    +0.064      0         +0.042      0         0     3.899        106,580
L ECO     4802d7d    routed (m)    -1.051      -34.19    +0.041      none      0     3.899        106,700
W base    10eb1c9    placed        -1.006      -95.5     not read    not run   none  3.899        120,442
W base    23eb108    routed (n)    +0.023      0         -0.082      0         0     3.899        120,147
W base 2  f522d50    routed (o)    +0.023      0         +0.015      0         0     3.899        120,147
W ECO     f522d50    routed (p)    +0.022      0         +0.016      none      0     3.899        120,418
========  =========  ============  ==========  ========  ==========  ========  ====  ===========  ===========

\(a) the working tree shortly before ad3dd6e, solver in the straight form.
\(b) with the fitted wire RC, which reads placement about 0.2 ns more pessimistically
than the kit's values. (c) release 1.0's sign-off; the logic cells count the
routed repair's buffers and delay cells. Pass 4's routed row is sign-off's slack and electrical run
after the second version of the routed repair stage (761104e's repair on that pass).
\(d) release 1.0's base after the routed repair of dc48519 on a copy, sign-off's timing
group only; 144 cells more than the release.
\(e) release 1.1's base, detailed-routed at 2ddbd4d and repaired by the routed repair
rounds of 4faac7f to 14f7afb (four rounds, the last not judged by a fifth); sign-off
with the release bars, every check but the record passed. Logic cells are the size
check's, without the 330 spares.
\(f) release 1.1's base built again from an empty folder (``make cts`` at e11765a,
``make gds`` at 0f4fbbe with 4c91188's skew target from the second routed repair
round), clean after three rounds; sign-off with the release bars, every check but the
record passed; after the record runs (29aac91) both revisions gave SIGNOFF PASS. The
ECO row's logic cells are its patched synthesis'.
\(g) the partner choice with L in the working tree of the run record "Partner choice with
L: RTL and placed trials" (L1 and L2 before 7178df8, L6 to L8 after it); logic cells
are the flow synthesis', global routing of the placed database for L1 and L2.
\(h) flow settings of the trial: L4 the ABC speed script, L5 and L7 a placement density
of 0.67.
\(i) the base with the partner choice with L from an empty folder, on sign-off's slow
extraction after two routed repair rounds (register paths); stopped in the third round,
since setup got worse from the first to the second.
\(j) the base again from an empty folder with the flow changes of 5c5c131 (chained
rebuffers removed after the tree stage's repair, scan enable bounds in the flow's SDC);
the tree stage's written database with ``constraints/func.sdc`` and placement
parasitics; overflow from global routing.
\(k) that base after two routed repair rounds (round 1 with ba81bc5's rules, round 2
with 2525fa4's), sign-off with every check run: slack and record failed, size open.
Logic cells are sign-off's count (1.0658e+05).
\(l) (k) after the setup-skew stage of 6a3d680 on four flops of back end 1; sign-off's
parasitics, slack, clocks, electrical and corners checks; the whole sign-off run
on it then gave SIGNOFF OPEN (27 passed, size open).
\(m) the ECO revision made on (l) by the ECO stage of 6a3d680, its last check run
again as 4802d7d has it; sign-off's slack check, 58 endpoints of the decision
cycle; the whole sign-off run gave SIGNOFF FAIL (27 passed, slack failed, size
open); logic cells are sign-off's count (1.067e+05).
\(n) the rules without L: ``make gds`` from an empty folder at 10eb1c9, routed repair
round 1 with the legalizer of f2ac2fe, round 2 stopped at legalization, then the
setup-skew stage of 23eb108; sign-off's figures, SIGNOFF FAIL (27 passed, slack failed on
hold at one SRAM data input, size open); logic cells are the synthesis' count placed and
sign-off's routed.
\(o) (n) after routed repair rounds 2 and 3 and a second setup-skew stage, at f522d50;
sign-off's figures, SIGNOFF OPEN (28 passed, size open).
\(p) the ECO revision made on (o) by ``make eco-layout`` at f522d50; sign-off's figures,
SIGNOFF OPEN (28 passed, size open); logic cells are sign-off's count (120,418).

Records:

* Trial 1: first placement at full size
* Trial 2: straight form, ABC speed script
* Trial 3: straight form with split multiplications, two mappings
* Trial 4: restructured recurrence
* Trial 5: second timing pass, booth mapping
* Trial 6: decision by outcome bits, depth unit in parallel turns
* First full pass: clock tree, routing, GDS and a whole sign-off run
* Trials 7 to 9: the lanes' dot products
* Second full pass: carry-save solver to GDS
* Trial 10: registered lane-1 operands
* Third full pass: registered lane-1 operands and the resolved gap
* The solver's recurrence: slack before and after restructuring
* Sizing: NUM_CANDIDATES
* Dominance rule change: trial synthesis against the base
* Dominance rule change on the routed second pass
* Parasitics correlation on the third pass
* Fourth and fifth full passes: completed sums, macro pins, calibrated wire RC
* Dominance rule change on the fifth pass
* Dominance rule change: the edit's own checks
* Release 1.0
* Spare cells
* Macro clocks and the hold margin on the routed base
* Release 1.1 build
* Partner choice with L: rules and cost
* Partner choice with L: RTL and placed trials
* Partner choice with L: layout
* Rules without L: RTL and layout
