Trial 5: second timing pass, booth mapping
==========================================

Commit 213a499: the solver registers its products before their sums and
forms the numerator sum beside the products, the edge detector registers the
selected window before its products, the depth unit's last CORDIC stage
prepares each late turn for both directions, and the flow maps multipliers
with booth. ``make -f flow/flow.mk synth floorplan place`` from that commit,
then the ``timing``, ``early``, ``check`` and ``picture`` targets, NUM_CORES
8, slow corner, placement parasitics, ideal clocks. The same flow, early run
and floorplan check are what CI runs.

Results
-------

==============================  ================================  ================================
Figure                          Trial 4 (d741ef0)                 Trial 5 (213a499)
==============================  ================================  ================================
Logic cells (no buffers)        90,684                            78,353
Flops                           5,260                             5,855
Clock gates                     57                                59
Synthesis time                  9 min 54 s                        4 min 56 s
Die                             2761.44 x 1394.82 um              2700.96 x 1364.58 um
Core utilization at floorplan   sized to 53%                      52.94%
Setup WNS                       -2.691 ns                         -2.388 ns
Setup TNS                       -329.1 ns                         -119.1 ns
Failing setup endpoints         317                               105
Hold WNS (no clock tree)        -0.651 ns                         -0.653 ns
==============================  ================================  ================================

The tool's summary lines::

    worst slack max -2.388
    tns max -119.060
    worst slack min -0.653

``signoff run --early`` on this database: SIGNOFF PARTIAL with constrained
19 of 19, sdc 21 of 21 and exceptions 3 of 3. ``scripts/check_floorplan.py``:
PASS, 0 misses (core 2680.80 x 1341.90 um, floorplan utilization 52.94%,
nine chains, the last with 86 flops on pclk).

Failing endpoint groups:

=====================================  ==========  =========
Group                                  Worst (ns)  Endpoints
=====================================  ==========  =========
u_solver.g_lane (lane products)        -2.39       67
u_solver.above_product                 -1.54       24
u_depth.scaled_low_q                   -0.55       3
u_solver.left_left_kept (branch)       -0.29       1
u_solver.g_choice.rz7, zz6             -0.25       2
u_depth.theta                          -0.19       2
u_solver.g_choice.cross_a12            -0.17       2
u_solver.raw_left_kept,                -0.12       2
partner_left_kept
u_solver.self_product                  -0.01       2
=====================================  ==========  =========

Loop stages: decision cycle +0.07 ns to ``sol_data`` and +0.14 ns to
``res_self``; branch cycle 3 -0.29 ns (``left_left_kept``), +0.29 ns
(``left_threshold``), +0.27 ns (``left_n_difference``).

Diagnosis
---------

The edge detector no longer has a failing endpoint, and the third lane
cycle is within 0.3 ns. Two groups remain: the lane's products of the normal
equations (12 x 12 products after the shifted operands, -2.39 ns) and the
products of the pixel above with itself and with z (13 x 13 products from the
resolved store's read data, -1.54 ns). Both are one full multiplication in a
stage fed from far away, the second from the capture flops at the resolved
stack in the north-east corner. The decision cycle lost about 1 ns against
trial 4 and now has only +0.07 ns, so the 3 ns reserve of DR9 is not there.

Next
----

* Split the lane's products (partial products and a carry-save sum in one
  stage, the carry-propagate addition in the next) within the lane's
  budget, and move the A products one stage away from the capture flops.
* Recover the decision cycle's reserve, for example by doing P's threshold
  comparison as the sign of a precomputed difference beside the selected
  n_P.

.. image:: trial5_placed.png
