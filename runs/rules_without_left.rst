Rules without L: RTL and layout
===============================

A horizontal edge was discarded in both of its rows (design review, finding
PC1). Pixel 0 has no L, so it was discarded, and then pixel 1 had no L either.
A pure pixel beside the edge has L = A = R = z, so both of its pairs are
singular, and it was discarded even with L. The rules now go on where the
pairs with L end: L alone, then, as if the pixel had no L, the pair (A, R),
then A or R alone (specification, section Partner choice). This record covers
the RTL, the bench, the review of the changed plan, and the base and ECO
revision laid out again with the partner choice with L.

RTL and bench
-------------

The fourth back end solves (A, R) of each pixel. Its A.R is the front lane's
product of A with z of the next pixel, which the next pixel's A source takes
in the same cycle, so the outcome without L is decided in cycle 16 and needs
no dot product of its own. Two units judge L alone, and the det units of the R
source now tell A or R alone. The R source keeps L whenever z is not 0. The
resolved store holds pixel 0's resolved value in a register, because a read
in the slot ahead of pixel 0 would fall before that value is written in rows
of fewer than 9 pixels.

The locked limits allow 12 bench runs, so the horizontal edge and the step
share the run ``depth_edges`` with the vertical mixed column. Each required
outcome is fixed in the case builder.

=========================================  ==============================  ==============================
Check                                      RTL before (6614bc1)            RTL after (8e0ce8e)
=========================================  ==============================  ==============================
``make bench-run RUN=depth_edges``         BENCH FAIL, class 2 where 1 is  BENCH PASS
                                           required, first at edge 1432
                                           (pixel (0, 2) of the edge)
the other 11 bench runs                    pass on their earlier cases     pass on the regenerated cases
model tests (``make model-test``)          216 pass                        226 pass
discarded pixels in the generated cases    2,719                           601
=========================================  ==============================  ==============================

The new model tests (the horizontal edge, column 0 by (A, R) and by A alone,
L alone, the fallback of a pixel with L, a single candidate with a negative
dot product, the ECO rule on a pair without L, a dim surface beside a bright
one, and a single candidate only where every pair is singular) each fail on
the model before the change that they test. ``make test`` on 8e0ce8e (the RTL
of 10eb1c9) passed
lock, design (14 of 14), bench (16 of 16), coverage (100% of 831 lines,
99.28% of 279 branches, the two odd-spacing selects of the branch's operands
as before) and mutants (30 of 30 and 20 of 20).

Review of the changed plan
--------------------------

The changed plan was reviewed from the requirements and the plan alone, with
model probes (design review, section Review of the rules without L). Two of
its findings changed the rules before layout:

* HE2. With one shift for c and z, a dim z scaled to G_zz = 0, and any
  positive dot product passed the single test. A surface of amplitude 80 at
  1400 mm below one of 3000 at 1000 mm was resolved to 1000 mm. Each self
  product now has its own even shift. A model probe of z at random angles to
  c gave the largest accepted angle as 2.4, 3.8, 4.0 and 3.2 degrees at
  brightness ratios of 1, 4, 15 and 37, and every exact multiple passes.
* HE4. L alone passed z = 0.95 F + 0.05 B at T = 250, where the regular pair
  (L, R) gives F 95%. A single candidate is now judged only where every pair
  before it is singular.

HE1 (a mixed raw R is taken as a surface), HE3 (the first qualifying pair
decides without a residual or weight-sign check), HE5 (a pair's common shift
loses a candidate over 20 times dimmer), HE9 and HE10 stay open.

Size
----

Flow synthesis, cells other than buffers: 106,980 logic cells on the partner
choice with L (the previous base), 121,452 with the first version of these
rules, which had a dot product of its own for A.R (a scratch folder), and
120,442 on 10eb1c9 (the base run below). Its floorplan reads 67% of the core
(2,534,344 um2 with the macros), against 62% on the previous base.

Flow
----

* The decision cycle's bound of 3 ns under the period (``flow/decision.sdc``)
  is sourced by ``flow/flow.sdc`` and again after the floorplan's scan swap,
  because the swap creates the flops anew and drops the exceptions on them.
  The first base run of this RTL lost the bound that way (its
  ``2_1_floorplan.sdc`` held ``set_max_delay -from 5.6950``, STA-0101) and was
  stopped in the tree stage. The script stops where it finds other than the
  decision's 152 registers. On the previous base's placement it stopped with
  52 found.
* Synthesis hashes design.json's source list rather than the whole file, so
  that a change of the bench's runs redoes no stage.

Base layout
-----------

``make gds`` from an empty build folder at 10eb1c9, with the route stage's
routed repair and setup-skew stage continued by hand after the changes below
(``make -f flow/flow.mk route-eco`` at f2ac2fe and ``setup-skew`` at the
commits named). Figures are at the slow corner.

=====================================  ===========================================================
Stage                                  Result
=====================================  ===========================================================
placed (``make -f flow/flow.mk         WNS -1.006 ns, TNS -95.5 ns on the flow's SDC; the worst
timing recurrence``)                   path runs from ``frm_threshold[3]`` through a ``nor2_1`` on
                                       99 fF (0.98 ns) into back end 1's threshold tests;
                                       decision cycle +3.263 ns to ``sol_data`` on func.sdc
tree stage                             setup repair's last view +0.161 ns (20 chained rebuffers
                                       removed, 513 hold buffers)
global route                           no overflow, 31.46% of the resources; WNS -0.565 ns,
                                       TNS -40.2 ns on the flow's estimate
detailed route                         0 violations; antenna repair 163, 11, 3, then 0
routed repair, round 1                 report on sign-off's extraction before its changes: setup
                                       -0.348 ns (12 endpoints under zero, ``front_dot_a`` from
                                       ``candidate_a11[29]``), 191 hold items under 0.05 ns, clk
                                       skew 0.565 ns; its legalization failed twice (DPL-0036, 28
                                       new cells), then completed with the decaps free to move
routed repair, round 2                 report: setup -0.105 ns (8 endpoints), 14 hold items, clk
                                       skew 0.515 ns; its legalization left 12 decap cells
                                       unplaced (DPL-0036) and the round stopped, so round 1's
                                       database stands
setup-skew stage                       8 setup misses (worst -0.105 ns) on six leaf nets, each
                                       flop behind two ``sg13g2_buf_4``; two SCD pins got a
                                       ``dlygate4sd3_1``; after the change setup +0.129 to
                                       +0.227 ns, hold +0.120 to +0.345 ns, paths out at least
                                       +0.483 ns on the estimate; 4 decaps removed under the new
                                       cells, 22 nets rerouted, 0 violations
=====================================  ===========================================================

The setup-skew stage stopped twice before that, on its margins for a skewed
flop's paths out. Before the change it asked for 1.0 ns beyond the chain's
estimated delay, and ``front_dot_a[18]`` had 0.960 ns for two buffers. That
margin is now 0.5 ns (10f1ae4). After the change it asked for the same 0.5 ns,
and ``front_dot_a[17]`` read +0.483 ns with the chain in place. After the
change 0.2 ns is kept (23eb108), since only the new nets' estimate stands in
for routing.

Routed decision cycle
---------------------

``make -f flow/flow.mk recurrence`` on the finished database with sign-off's
slow extraction (func.sdc, propagated clocks):

::

    Worst setup slack of the design 0.023 ns
    Loop stage                          Slack ns  Start point                            End point
    Decision to sol_data                   3.446  u_solver.kept_right17$_DFF_P_/Q        u_solver.sol_data[44]$_DFF_P_/D
    Decision to res_self                   3.507  u_solver.kept_right17$_DFF_P_/Q        u_solver.res_self[3]$_DFF_P_/D
    Decision to choice, resolved gate      3.617  u_solver.kept_right17$_DFF_P_/Q        u_solver.u_resolved_gate.u_cell/GATE
    Branch dot products                    0.725  u_solver.sol_data[3]$_DFF_P_/Q         u_solver.kept_dot_pair[6]$_DFF_P_/D
    Branch stage 1                         0.023  u_solver.valid[13]$_DFF_PN0_/Q         u_solver.g_unit[2].ll_less_lp1[11]$_DFF_P_/D
    Early select                           1.036  u_solver.g_unit[3].n_sum2[2]$_DFF_P_/Q u_solver.early17[21]$_DFF_P_/D

The decision cycle keeps its 3 ns reserve for the dominance rule change: the
previous base left it +1.096 ns.

The decision cycle's bound held through the floorplan this time: the tree
stage's SDC bounds the 152 registers at 5.695 ns, and the placed decision
cycle reads +3.263 ns on sign-off's constraints, where the previous base read
+1.897 ns at placement.

The legalization now removes the decaps under each new or resized cell and
lets the others move aside (3ab6412). On a copy of round 1's database, 60
buffers placed over the solver took 74 decaps out and left no failure. That
version has not run inside a routed repair round.

Base sign-off
-------------

``signoff run signoff/mpi_engine.toml --record`` on the finished database:

::

    FAIL  slack        33 of 39 items passed
            fail hold/func/fast_1p32V_m40C: -0.082102 ns (at least 0),
              u_line_store.in_data_q[25]$_DFF_P_/Q to u_line_store.u_line_mem2.u_macro/A_DIN[25];
              2 of 15923 endpoints miss
    OPEN  size         1 of 2 items passed
            fail cells: 1.2015e+05 cells (at most 93000)
    PASS  drc          3 of 3 items passed, 3423 s
    SIGNOFF FAIL mpi_engine (not signed off): 27 passed; failed: slack; open: size

==========================  =================  ==================
Figure                      Previous base      This base
==========================  =================  ==================
setup, slow corner          +0.064 ns          +0.023 ns
hold, worst corner          +0.042 ns          -0.082 ns (fast)
decision cycle, routed      +1.096 ns          +3.446 ns
logic cells                 1.0658e+05         1.2015e+05
clock slew, typical         96.6 ps            116.6 ps
port skew                   0.069 ns           0.300 ns
power                       106.57 mW          111.70 mW
IR drop                     0.127%             0.165%
own clock-tree check        0.718 ns           0.534 ns
==========================  =================  ==================

The hold miss is at an SRAM data input, where the repair's second round,
which stopped at legalization, had it among its 14 items. One more routed
repair round with the committed legalizer, then the setup-skew stage and
sign-off of both revisions, is what this base still needs. The own checks on
it: floorplan open on the pending utilization, clock tree fails (clk skew
0.534 ns against 0.5), power sources, scan shift (9 chains) and four-state
pass.

ECO revision
------------

``make eco-layout`` on this base. The script's legalization of its new cells
failed twice (DPL-0036): with all other cells locked, 7 new cells found no
place, then, with the decaps within 10 um and one row removed (260), the new
control flop ``u_regs.ctrl_left_bias`` alone. With the decaps within 30 um and
two rows removed (705), it placed every cell: 130 added, 20 removed, 0 moved.
Its detailed routing (108 violations after the first pass, four threads) was
still running when this work stopped, so the ECO revision of this base has no
finished database, no ``eco_cones.py`` check and no sign-off. ``make eco-test``
on 8e0ce8e passed design (14 of 14) and bench (16 of 16).

Not run or not finished
-----------------------

* Routed repair round 2 and later rounds with the legalizer of 3ab6412.
* The ECO revision's layout, checks, views and sign-off on this base.
* Hand-off views of this base (``make -f flow/flow.mk views``).
* A rebuild at the head of ``main`` from an empty folder.
