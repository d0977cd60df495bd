The solver's recurrence: slack before and after restructuring
=============================================================

The resolved value of pixel x is the left candidate L of pixel x+1 one slot
(two cycles) later, so everything between the resolved register and the
decision of the next pixel is a loop of two cycles.

Before: the straight form
-------------------------

Written from the rules, the loop holds the dot products of L with z and P,
the per-pixel shift, the six products of the normal equations, the
numerators, the threshold products, the decision and the select of the
52-bit resolved value. With one register inside the two cycles, both cycles
are far too long.

After: three speculative branches
---------------------------------

For pixel x+1, L is z_x (choice RAW of pixel x), P_x (choice P) or
res_(x-1) (choice L). The first two are known many cycles ahead, and a
front-end lane computes every L-dependent term for both of them, sharing its
hardware between the two cycles of a slot. A branch computes the same terms
from the resolved register in the three cycles that it holds res_(x-1)
before the decision. The decision cycle keeps the select by pixel x's
choice, the sign and zero test of the selected n_L - n_P, P's threshold
comparison on the selected n_P and T (n_L + n_P), the selected L outcome and
the fan-out of the chosen phasor. Outputs stay on their cycles: 300,029
random pixels at 2, 3 and 4 candidates gave no mismatch against the straight
form, and every bench run passes.

Placed slack
------------

Slow corner (1.08 V, 125 C), 8.695 ns, 260 ps uncertainty, 5% derates, scan
flops, placement parasitics, ideal clocks, the same flow settings (ABC area
script, default multiplier mapping).

=============================================  ================  ================  ================
Loop stage                                     Before (trial 3)  After (trial 4)   Trial 5
=============================================  ================  ================  ================
Straight loop, cycle 1 (dots, shift,           -6.53 ns
products)
Straight loop, cycle 2 (numerators,            -4.68 ns
threshold, decision, select)
Branch cycle 3 (numerators, threshold                            -2.05 ns          -0.29 ns
product, L compare)
Decision cycle to ``sol_data``                                   +1.13 ns          +0.07 ns
Decision cycle to ``res_self``                                   +1.25 ns          +0.14 ns
Worst stage of the loop                        -6.53 ns          -2.05 ns          -0.29 ns
=============================================  ================  ================  ================

Trial 5 adds a second timing pass (the numerator sum formed beside the
products, so the third branch cycle holds only T (n_L + n_P), L's compare and
the subtractions) and the booth multiplier mapping.

Commits: ad3dd6e and 85355f1 (straight form), d741ef0 (restructured),
213a499 (second pass). The run records are Trial 3, Trial 4 and Trial 5.

Still open
----------

* The branch's third cycle misses by 0.29 ns (trial 5).
* The decision cycle has +0.07 ns placed (trial 5), far short of the 3 ns of
  routed slack that the dominance-rule change needs (DR9). P's threshold
  comparison, a 34-bit compare after the select, takes most of the cycle.
* Routed figures are not measured yet.
