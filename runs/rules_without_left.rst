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
commits named, then ``route-eco ROUTE_ECO_ROUNDS=2``, ``setup-skew`` and
``finish`` with the route scripts of aa18942, which f522d50 keeps). Figures
are at the slow corner.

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
routed repair, round 2 (first try)     report: setup -0.105 ns (8 endpoints), 14 hold items, clk
                                       skew 0.515 ns; its legalization left 12 decap cells
                                       unplaced (DPL-0036) and the round stopped, so round 1's
                                       database stood
setup-skew stage (first)               8 setup misses (worst -0.105 ns) on six leaf nets, each
                                       flop behind two ``sg13g2_buf_4``; two SCD pins got a
                                       ``dlygate4sd3_1``; after the change setup +0.129 to
                                       +0.227 ns, hold +0.120 to +0.345 ns, paths out at least
                                       +0.483 ns on the estimate; 4 decaps removed under the new
                                       cells, 22 nets rerouted, 0 violations; this database was
                                       signed off first (see Base sign-off)
routed repair, round 2                 on the first setup-skew stage's database: report 14 hold
                                       items under 0.06 ns, no setup under zero, clk skew
                                       0.539 ns, 60 late flops (55 movable); 1 hold buffer;
                                       legalization left 4 decaps unplaced with the decaps free
                                       to move, which were then removed and the legalization run
                                       again (aa18942); 56 nets rerouted, 0 violations
routed repair, round 3                 report 3 hold items, 4 setup endpoints under zero, clk
                                       skew 0.493 ns, 52 late flops (47 movable), one macro off
                                       its capture flops (``u_resolved_mem0``, joined again
                                       through 5 buffers); 12 decaps without a place removed;
                                       17 nets rerouted, 0 violations
setup-skew stage (second)              4 setup misses (worst -0.100 ns,
                                       ``g_unit[2].n_sum2[23]``), two buffers each; after the
                                       change setup +0.133 to +0.206 ns, hold +0.148 to
                                       +0.206 ns on the estimate; 6 decaps removed, 12 nets
                                       rerouted, 0 violations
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

``make -f flow/flow.mk recurrence`` on the finished database of the second
setup-skew stage with sign-off's slow extraction from the base sign-off below
(func.sdc, propagated clocks):

::

    Worst setup slack of the design 0.023 ns
    Loop stage                          Slack ns  Start point                            End point
    Decision to sol_data                   3.446  u_solver.kept_right17$_DFF_P_/Q        u_solver.sol_data[44]$_DFF_P_/D
    Decision to res_self                   3.507  u_solver.kept_right17$_DFF_P_/Q        u_solver.res_self[3]$_DFF_P_/D
    Decision to choice, resolved gate      3.619  u_solver.kept_right17$_DFF_P_/Q        u_solver.u_resolved_gate.u_cell/GATE
    Branch dot products                    0.725  u_solver.sol_data[3]$_DFF_P_/Q         u_solver.kept_dot_pair[6]$_DFF_P_/D
    Branch A sum                           2.919  u_solver.kept_dot_pair[32]$_DFF_P_/Q   u_solver.kept_la14[27]$_DFF_P_/D
    Branch stage 1                         0.023  u_solver.valid[13]$_DFF_PN0_/Q         u_solver.g_unit[2].ll_less_lp1[11]$_DFF_P_/D
    Branch stage 2                         0.066  u_solver.g_unit[2].b_l1[5]$_DFF_P_/Q   u_solver.g_unit[2].n_sum2[22]$_DFF_P_/D
    Branch pair outcomes                   1.040  u_solver.g_unit[1].n_sum2[4]$_DFF_P_/Q u_solver.kept_first17[23]$_DFF_P_/D
    Early select                           1.036  u_solver.g_unit[3].n_sum2[2]$_DFF_P_/Q u_solver.early17[21]$_DFF_P_/D

The decision cycle keeps its 3 ns reserve for the dominance rule change: the
previous base left it +1.096 ns. The first setup-skew stage's database read
the same +3.446 ns.

The decision cycle's bound held through the floorplan this time: the tree
stage's SDC bounds the 152 registers at 5.695 ns, and the placed decision
cycle reads +3.263 ns on sign-off's constraints, where the previous base read
+1.897 ns at placement.

The legalization of the routed repair and the setup-skew stage removes the
decaps under each new or resized cell and lets the others move aside
(3ab6412); a decap that then finds no place is removed and the legalization
runs again (aa18942). Rounds 2 and 3 and the second setup-skew stage each
completed on the second attempt (4, 12 and 5 decaps removed so).

Base sign-off
-------------

The first sign-off, on the database of the first setup-skew stage
(a9d7bf6), failed hold at ``u_line_store.in_data_q[25]`` to
``u_line_mem2`` ``A_DIN[25]`` (-0.082 ns fast, 2 endpoints). After rounds 2
and 3 and the second setup-skew stage, ``signoff run
signoff/mpi_engine.toml --record`` on the finished database (14eaee3 records
it):

::

    OPEN  size         1 of 2 items passed
            fail cells: 1.2015e+05 cells (at most 93000), buffers and ties aside; 62000 planned [open: ...]
    PASS  slack        39 of 39 items passed
    PASS  lvs          10 of 10 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 3629 s
    SIGNOFF OPEN mpi_engine (not signed off): 28 passed; open: size

A run before it, started before the GDS of the second setup-skew stage was
written, was stopped in drc: its lvs read the earlier GDS (1,270 shapes
missing). The rounds and the setup-skew stage now write the GDS with the
database (9fbc508).

==========================  =================  ==================  ==================
Figure                      Previous base      First sign-off      This base
==========================  =================  ==================  ==================
setup, slow corner          +0.064 ns          +0.023 ns           +0.023 ns
hold, worst corner          +0.042 ns          -0.082 ns (fast)    +0.015 ns (fast)
decision cycle, routed      +1.096 ns          +3.446 ns           +3.446 ns
logic cells                 1.0658e+05         1.2015e+05          1.2015e+05
clock slew, typical         96.6 ps            116.6 ps            116.6 ps
port skew                   0.069 ns           0.300 ns            0.078 ns
power                       106.57 mW          111.70 mW           111.75 mW
IR drop                     0.127%             0.165%              0.165% (VDD)
own clock-tree check        0.718 ns           0.534 ns            0.497 ns, one macro
                                                                   off (below)
==========================  =================  ==================  ==================

The worst hold is at ``u_resolved.write_address[0]`` to ``u_resolved_mem0``
``A_ADDR[0]`` (+0.015 ns fast, +0.122 ns typical, +0.204 ns slow at another
endpoint).

Own checks on this base: power sources, scan shift (9 chains) and four-state
pass; floorplan open on the pending utilization (61.90%). The clock-tree
check fails: clk skew 0.497 ns passes its 0.5 ns, but ``u_resolved_mem0``'s
capture flops lie from 0.320 to 0.007 ns before its A_CLK (3.284 ns), against
0.15 ns. The routed repair's late-flop moves took its capture flops (3, 10 and
6 moves in the three rounds), one of them, ``rdata[27]``, onto a tree net
arriving at 2.847 ns, and round 3 joined the macro again at their median.
The routed repair now leaves capture flops out of those moves and lists the
ones off their macro's median (77da5c1). On a copy of this base a round that
also moved them back found no net of their root within 150 um within 0.05 ns
of the median for any of the 9, so that move was not kept; 77da5c1 has not run
inside a round. Sign-off's timing of the macro's paths passes (setup +0.023 ns
over the design, hold +0.015 ns at this macro's address).

ECO revision
------------

A first ``make eco-layout`` on the first setup-skew stage's database stopped
twice in the script's legalization (DPL-0036): with all other cells locked, 7
new cells found no place, then, with the decaps within 10 um and one row
removed (260), the new control flop ``u_regs.ctrl_left_bias`` alone. With the
decaps within 30 um and two rows removed (705) it placed every cell, and its
detailed routing was stopped unfinished. A trial of the same ECO on a copy of
that database, in a scratch folder, then routed with 0 violations and passed
``eco_cones.py``, but sign-off's electrical check (``--only timing`` in a
scratch copy of the patched sources) read 2.79 ns of slew at the slow corner,
against 2.51 ns, on 5 pins of one net: the script's scan enable fanout buffer,
an ``sg13g2_buf_1``, had taken the SCE pin of a clock gate 1.6 mm away,
because the existing loads it takes over were taken in the net's order. It
now takes the nearest and is placed among its own loads (f522d50).

``make eco-copy`` and ``make eco-layout`` at f522d50 on this base, with 8
threads: 699 decaps within reach of the new cells removed; 130 cells added,
20 removed, 0 moved; the scan enable buffers now 240 um or less from their
new flop; 233 nets rerouted, detailed routing 951, 653, 620, 16, then 0
violations; 2 antenna violations repaired, then 90, 7, 1, 0 violations;
``eco_cones.py``: "6_final.v equals the patched netlist at every endpoint".
The layout took 40 minutes.

``cd build/eco/src && signoff run signoff/mpi_engine_eco.toml --record``,
its rows copied into ``runs/signoff.csv``:

::

    OPEN  size         1 of 2 items passed
            fail cells: 1.2042e+05 cells (at most 93000), buffers and ties aside; 62000 planned [open: ...]
    PASS  slack        39 of 39 items passed
    PASS  frozen       8 of 8 items passed
    PASS  goals        6 of 6 items passed
    PASS  drc          3 of 3 items passed, 3356 s
    SIGNOFF OPEN mpi_engine_eco (not signed off): 28 passed; open: size

Setup +0.022 ns slow (the base's endpoint in back end 2), hold +0.016 ns
fast (the base's endpoint at ``u_resolved_mem0`` ``A_ADDR[0]``), clock slew
116.6 ps typical, port skew 0.079 ns, power 111.80 mW, IR drop 0.165% on VDD;
ports, pins, pin order, outline, clock tree and TopMetal1 unchanged; 130
cells added (at most 150) and 0 moved.

Own checks on the ECO revision: ``make -f flow/flow.mk frozen-base`` passes
(6 macros and 2 supply nets, 65,604 special shapes, match the base);
floorplan open on the pending utilization (chain 7 961 flops); clock tree
fails as the base's does (clk skew 0.497 ns, ``u_resolved_mem0``'s capture
flops 0.320 ns before its clock); scan shift (9 chains) and four-state pass.
Hand-off views of both revisions pass (``make -f flow/flow.mk views`` and
``eco-views``): 191 pins, 296 arcs a corner, ``out_valid`` 3.408/2.152/1.479
ns slow/typical/fast on the base and 3.409/2.153/1.480 ns on the ECO
revision, at the smallest load.

Two ECO sign-off runs were killed for memory (OOM) while a base sign-off and
a routed repair round or the base's views ran beside them; the sign-off
process alone held 10 to 11.5 GB. The run above ran with nothing else beside
it.

Not run or not finished
-----------------------

* The routed repair with capture flops left out of the late-flop moves
  (77da5c1) has not run inside a round. It would keep them where the tree put
  them in a new build; on this base the moved ones stay where they are, so
  the own clock-tree check's miss at ``u_resolved_mem0`` stays open.
* A rebuild at the head of ``main`` from an empty folder: the base judged is
  ``make gds`` at 10eb1c9 with the routed repair and setup-skew stages
  continued by hand at the commits named above.
* ``make signoff SIGNOFF_FLAGS=--release`` from an empty folder.
