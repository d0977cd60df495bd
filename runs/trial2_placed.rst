Trial 2: straight form, ABC speed script
========================================

Flow: ``make -f flow/flow.mk synth floorplan place ABC_AREA=0`` at commit
ad3dd6e (the committed straight form of the solver), NUM_CORES 8, slow
corner, placement parasitics, ideal clocks. The only change from trial 1 is
the ABC speed script, to see how much of the multiplier paths the mapping
alone recovers.

Results
-------

==============================  ================================  ================================
Figure                          Trial 1 (area script)             Trial 2 (speed script)
==============================  ================================  ================================
Logic cells (no buffers)        66,051                            72,663
Synthesis time                  25 min                            11 min
Die                             2546.40 um x 1285.20 um           2641.92 um x 1334.34 um
Setup WNS                       -5.435 ns                         -8.568 ns
Setup TNS                       -842.1 ns                         -1691.6 ns
==============================  ================================  ================================

The tool's summary lines::

    worst slack max -8.568
    tns max -1691.617
    worst slack min -0.630

Worst endpoint groups:

=================================  ==========  =========
Group                              Worst (ns)  Endpoints
=================================  ==========  =========
u_solver.bl_glp, bl_gpp, bp_glp    -8.57       71
u_solver.glp_glp                   -8.08       22
u_solver.sol_data, res_self        -6.12       80
u_edge.dot                         -5.46       59
u_edge.cos_bound                   -4.07       59
u_solver.gll_gpp, bp_gll           -3.55       21
u_depth.dep_depth                  -3.20       11
u_depth.g_stage                    -2.65       138
=================================  ==========  =========

Diagnosis
---------

The recurrence of the committed straight form fails in both of its cycles:
the first cycle (dot products with L, the shift and the products of the
normal equations, ending at ``bl_glp`` and its neighbours) by 8.57 ns, the
second (numerators, threshold products, decision and the select into the
resolved register) by 6.12 ns. The figure before restructuring is taken
from trial 3, with the flow settings we keep.

The speed script made the design 10% larger and every group slower after
placement, because its wider logic spreads the cells further and its
unbuffered high-fanout nets are repaired late. We keep the area script.
