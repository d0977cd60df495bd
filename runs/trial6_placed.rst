Trial 6: decision by outcome bits, depth unit in parallel turns
===============================================================

Commit ed5d564: each of the solver's three sources ends its third cycle in
two outcome bits (L kept, P kept), the threshold tests are signs of
carry-save sums, and the decision cycle selects bits only. The depth unit
computes its late CORDIC turns in parallel and keeps the Booth range product
in carry-save form. ``make -f flow/flow.mk synth floorplan place`` from that
commit, NUM_CORES 8, then the ``timing`` and ``check`` targets, slow corner,
placement parasitics, ideal clocks.

==============================  ================  ================
Figure                          Trial 5 (213a499) Trial 6 (ed5d564)
==============================  ================  ================
Logic cells (size check)        78,353            78,406
Die                             2700.96 x 1364.58 2689.44 x 1357.02
Floorplan utilization           52.94%            53.02%
Setup WNS                       -2.388 ns         -2.030 ns
Setup TNS                       -119.1 ns         -85.3 ns
Failing setup endpoints         105               91
Decision cycle                  +0.07 ns          +4.80 ns
Third lane cycles               -0.29 ns          +0.23 ns
==============================  ================  ================

The tool's lines::

    worst slack max -2.030
    tns max -85.301
    worst slack min -0.648

Failing endpoint groups:

==================================================  ==========  =========
Group                                               Worst (ns)  Endpoints
==================================================  ==========  =========
u_solver.g_lane[*].g_lp1 (lane stage 1)             -2.03       24
u_solver.g_lane[*].b_l1 (lane stage 1)              -1.84       24
u_solver.above_product                              -0.92       17
u_solver.g_lane[*].n_sum2 (lane stage 2)            -0.63       11
u_solver.g_lane[*].n_difference2 (lane stage 2)     -0.51       9
u_solver.g_lane[*].n_p2 (lane stage 2)              -0.48       4
u_depth.g_stage[*].y_q                              -0.05       2
==================================================  ==========  =========

The decision cycle now starts at the three choice flops and ends at
``sol_data`` after four buffers and a mux (3.27 ns arrival), so the 3 ns
reserve of DR9 holds at placement with 1.8 ns to spare. The floorplan check
passes (nine chains, 643 to 645 flops on ``clk`` and 86 on ``pclk``).

Lane stage 1 is what is left. In one cycle it forms the dot product of the
52-bit left operand with P and with z (four 13 x 13 products and their sum)
and then shifts it by the per-pixel scale, a 5-level barrel shifter. Lane 1's
three cycles are fixed by the recurrence, so the stage cannot simply be
split.

A trial that rewrote the lane and above-pixel products as Booth rows with
carry-save reduction (not committed) brought the wire-free estimate of the
above-pixel products from -3.12 to +0.10 ns, lane stage 1 from -3.50 to
-2.70 and lane stage 2 from -3.96 to -2.34, but grew the solver by 21%
(37,561 to 45,497 logic cells) and still missed every lane stage. It was set
aside. The next step is to move the scale shift ahead of the dot product,
on the operands, which the specification's scaling rule would have to allow
bit for bit.
