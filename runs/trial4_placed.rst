Trial 4: restructured recurrence
================================

Commit d741ef0: the solver restructured into three speculative branches, the
edge and depth splits of trial 3. ``make -f flow/flow.mk synth floorplan
place`` from that commit with its settings (default multiplier mapping, ABC
area script), NUM_CORES 8, slow corner, placement parasitics, ideal clocks.

Results
-------

==============================  ================================
Figure                          Value
==============================  ================================
Logic cells (no buffers)        90,684
Flops                           5,260
Clock gates                     57
Die                             2761.44 um x 1394.82 um
Setup WNS                       -2.691 ns
Setup TNS                       -329.1 ns
Failing setup endpoints         317
Hold WNS (no clock tree)        -0.651 ns
Synthesis time                  9 min 54 s
==============================  ================================

The tool's summary lines::

    worst slack max -2.691
    tns max -329.098
    worst slack min -0.651

Worst endpoint groups:

=====================================  ==========  =========
Group                                  Worst (ns)  Endpoints
=====================================  ==========  =========
u_solver.raw_left_kept,                -2.69       2
partner_left_kept (front-end lane)
u_solver.above_low, above_high         -2.68       28
u_solver.g_lane (lane products)        -2.27       110
u_edge.dot_high, dot_low               -2.24       87
u_solver.raw_threshold,                -2.15       34
partner_threshold
u_solver.left_left_kept                -2.05       1
(branch, third cycle)
u_solver.left_threshold                -1.73       14
u_solver.self_low, self_high           -1.69       22
u_edge.norm_u                          -0.67       5
u_depth.theta                          -0.41       5
=====================================  ==========  =========

Diagnosis
---------

The recurrence closes: the decision cycle now has +1.13 ns of slack to
``sol_data`` and +1.25 ns to ``res_self``. What misses is the third cycle of
each lane, where the numerators, n_L + n_P, the 8 x 25-bit threshold product
and L's threshold compare sit in one cycle (-2.05 ns in the branch from the
resolved register, -2.69 ns in the front-end lane), and the lane's product
stage and the dot products of the pixel above (``above_low``, ``above_high``),
which take the resolved store's read data as their input.

The edge detector's dot products lost 1.1 ns against trial 3, because the
larger solver pushed the edge detector further from the line store (the die
grew from 2603 um to 2761 um).

The solver grew by about 21,000 cells, because the front-end lane is a
second copy of the normal-equation hardware and the partner squarer and
cross multiplier are no longer shared. The engine is now at 90,684 logic
cells, close to the 93,000 that the size check allows.

Next
----

* Split the numerator stage: compute (256 - T) n_L - T n_P as one
  carry-save sum, or move the threshold product to the second lane cycle
  with the products.
* Register the resolved store's read data once before the dot products
  of the pixel above.
* Booth mapping (adopted after trial 3) for the next run.

.. image:: trial4_placed.png
