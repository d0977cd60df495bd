Trial 1: first placement at full size
=====================================

Flow: ``make -f flow/flow.mk synth floorplan place`` with the ABC area script
(``ABC_AREA = 1``), NUM_CORES 8, at the slow corner with placement
parasitics and ideal clocks. The RTL was the working tree shortly before
commit ad3dd6e, with the solver's recurrence in the straight form. The solver
file changed in details before that commit, so the committed straight form
was placed again in trial 2.

Results
-------

==============================  =================================
Figure                          Value
==============================  =================================
Logic cells (no buffers)        66,051 (62,575 gates, 3,476 flops)
ABC buffers after synthesis     67,093
Die                             2546.40 um x 1285.20 um
Utilization at floorplan        53.03% (cells without buffers and macros)
Utilization placed              63.5%
Setup WNS, slow corner          -5.435 ns
Setup TNS, slow corner          -842.082 ns
Hold WNS (no clock tree)        -0.638 ns
Global route overflow estimate  61 cells, all in the resolved-store corner
Synthesis time                  25 min, 95% of it in ABC
Floorplan and placement time    16 min
==============================  =================================

The tool's summary lines::

    worst slack max -5.435
    tns max -842.082
    worst slack min -0.638

Failing endpoint groups (placed, slow corner):

=================================  ==========  =========
Group                              Worst (ns)  Endpoints
=================================  ==========  =========
u_solver.sol_data                  -5.43       52
u_solver.res_self                  -5.39       28
u_solver.aa9 / az10 (dot products) -3.97       44
u_solver.zz9, rz12                 -3.33       36
u_edge.norm_prod                   -3.20       64
u_edge.dot                         -2.60       56
u_solver.partner_a15, partner_r15  -2.37       2
u_edge.phase_step                  -2.26       1
u_solver.b_l, g_lp                 -2.25       24
u_solver square and cross terms    -1.48       34
u_depth.g_stage (CORDIC)           -0.58       18
u_depth.dep_depth                  -0.32       1
=================================  ==========  =========

Diagnosis
---------

The worst path is the recurrence. It starts at ``u_solver.b_l[2]``, runs
through about 95 logic levels of adders and a long ripple of NAND2 gates,
and fans out through a ``buf_16`` tree to ``u_solver.sol_data[10]``,
arriving at 13.53 ns against 8.09 ns required. This is the straight form,
in which the dot products with L, the shift, the normal-equation products,
the numerators and the threshold test all sit inside the two-cycle loop. Its
-5.435 ns is the recurrence's slack before restructuring.

The other groups are whole multiplications followed by additions in one
stage: the 13-bit dot products of the solver's front end, the edge
detector's products of norms and its phase dot products, and two CORDIC
iterations a cycle in the depth unit. The area script maps them to slow
ripple adders.

The global-route estimate shows overflow only at the west mouth of the gap
between the two resolved-store macros and in the 168 um pocket between
``u_line_mem1`` and the stack.

Next
----

* Restructure the recurrence as the specification describes.
* Split each multiplication from the additions that follow it in the
  solver's front end, the edge detector and the depth unit, within each
  unit's cycle budget.
* Trial 2: the committed straight form with the ABC speed script, to see
  how much of the multiplier paths the mapping alone recovers.

On this database ``signoff run --early`` gave SIGNOFF PARTIAL with lock 2 of
2, constrained 19 of 19, sdc 21 of 21 and exceptions 3 of 3, and
``scripts/check_floorplan.py`` passed with no miss. Not checked in this run:
hold (no clock tree) and routing.

.. image:: trial1_placed.png
