Trial 10: registered lane-1 operands
====================================

The CI placement of 3744d69 (the resolved store's output register) missed the
placed target by 0.05 ns: WNS -0.482 ns, TNS -36.6 ns, led by the lane-1 dot
products (``kept_dot`` -0.48 ns, ``raw_dot`` -0.37 ns, ``partner_dot``
-0.32 ns). The worst path of each started at ``valid[12]``: the select of the
three operand muxes (z12 or p13, p15 or p17, z15 or z17) drives 156 mux
inputs and took a buffer tree of six to nine stages, 1.8 to 2.8 ns, before the
Booth rows. The dot products themselves (Booth select and eight carry-save
levels) took about 5.6 ns.

Commit e628318 makes each operand a register loaded in both cycles of the slot
from the next values of those registers, so the select sits ahead of the
register and the multipliers start from flops. It was checked cycle for cycle
against 3744d69 on 300,000 random pixels at 2, 3 and 4 candidates (0
mismatches) and by the bench (15 of 15).

Trial 10 ran ``make -f flow/flow.mk synth floorplan place`` on e628318 (NUM_CORES
8, the flow of 3744d69), and its endpoints were read with placement parasitics
and ideal clocks at the slow corner.

==============================  ==================  ==================
Figure                          CI run (3744d69)    Trial 10 (e628318)
==============================  ==================  ==================
Logic cells (size check count)  not counted         90,697
Die                             2774.88 x 1398.60   2780.16 x 1402.38
Setup WNS                       -0.482 ns           -0.192 ns
Setup TNS                       -36.6 ns            -2.4 ns
Failing setup endpoints         189                 21
Hold WNS (before the tree)      not read            -0.657 ns
==============================  ==================  ==================

The failing endpoints of trial 10, all in lane 0's shift stage and its
numerator sum::

    -0.19  5  u_solver.g_lane[0].ll_lp_negated1
    -0.17  3  u_solver.g_lane[0].ll_less_lp1
    -0.15  4  u_solver.g_lane[0].pp_plus_lp1
    -0.14  3  u_solver.g_lane[0].pp_less_lp1
    -0.12  3  u_solver.g_lane[0].lp_negated1
    -0.11  3  u_solver.g_lane[0].n_sum2

The head is within 5% of the period again (-0.43 ns), with 0.24 ns to spare.
The size check passes (90,697 of 93,000).
