Trial 3: straight form with split multiplications, two mappings
===============================================================

Commit 85355f1: the committed straight form of the solver, with the edge
detector and depth unit splitting each multiplication from the sums after
it. Two runs of ``make -f flow/flow.mk synth floorplan place`` from that
commit, NUM_CORES 8, ABC area script: one with the default multiplier
mapping, one with ``SYNTH_ARGS = -booth``. Slow corner, placement
parasitics, ideal clocks.

Results
-------

==============================  =======================  =======================
Figure                          Default mapping          Booth mapping
==============================  =======================  =======================
Logic cells (no buffers)        69,459                   62,127
Flops                           4,481                    4,481
Synthesis time                  3 min 42 s               3 min 17 s
Die                             2603.04 x 1315.44 um     2558.40 x 1292.76 um
Setup WNS                       -6.534 ns                -6.342 ns
Setup TNS                       -889.5 ns                -909.4 ns
Hold WNS (no clock tree)        -0.629 ns                -0.641 ns
==============================  =======================  =======================

Worst endpoint groups, default mapping (booth in brackets):

=================================  ==================  =========
Group                              Worst (ns)          Endpoints
=================================  ==================  =========
u_solver.glp_glp, bp_glp,          -6.53 (-6.34)       93
bl_gpp, bl_glp (loop, cycle 1)
u_solver.sol_data, res_self        -4.68 (-5.21)       80
(loop, cycle 2)
u_solver.gll_gpp, bp_gll           -2.56 (-2.32)       30
u_edge.dot_low, dot_high           -1.11 (-1.09)       40
u_solver.self_low                  -0.86               6
u_depth.g_stage                    -0.38               22
=================================  ==================  =========

Diagnosis
---------

Splitting the multiplications brought the edge detector from -3.20 ns
(trial 1) to -1.11 ns and the depth unit from -0.58 ns to -0.38 ns. The
solver's front-end dot products no longer appear among the worst groups. What
is left is the straight recurrence: its first cycle (dot products with L,
the shift and the normal-equation products) misses by 6.53 ns and its second
cycle (numerators, threshold products, decision, select) by 4.68 ns. These
are the recurrence's placed slack before restructuring, with the flow
settings we keep.

The split also shortened synthesis from 25 minutes to under 4, since ABC no
longer has whole multiply-add trees to restructure.

The booth mapping gives 11% fewer logic cells at the same worst slack, so we
use it from the next run on.
