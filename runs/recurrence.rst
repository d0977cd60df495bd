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

Routed, both revisions
----------------------

The loop as the RTL now has it (commit a01206d) has more stages than the
table above, because lane 1 completes each candidate's dot product before
the choice selects it. ``make -f flow/flow.mk recurrence`` reports the worst
slack of each stage at the slow corner with the functional constraints:
placement parasitics and ideal clocks on the placed database, and sign-off's
slow extraction with propagated clocks on the routed ones. The ECO revision
has no placed database of its own, since it is edited from the routed base.

=====================================  ===========  ============  ===========
Loop stage                             Placed base  Routed base   Routed ECO
=====================================  ===========  ============  ===========
Decision cycle to ``sol_data``         +3.493       +3.303        +3.301
Decision cycle to ``res_self``         +3.412       +3.289        +3.287
Decision cycle to the choice flops     +5.028       +2.582        +2.580
and the resolved register's gate
Branch dot products                    +0.852       +0.869        +0.869
Branch z sum                           +2.338       +2.161        +2.162
Lane 1 stage 1                         +0.267       +0.240        +0.241
Lane 1 stage 2                         -0.275       +0.201        +0.206
Outcome registers                      +1.991       +1.880        +1.881
Whole design                           -0.275       +0.134        +0.134
=====================================  ===========  ============  ===========

All three columns are release 1.0's databases (run record "Release 1.0"):
the placed base, which is bit for bit the fifth pass's, and the routed base
and ECO read with sign-off's slow extraction of each. The release database of
the fifth pass and its ECO read within 0.01 ns of these. The
dominance-rule change sits in the outcome registers' stage, which has
+1.88 ns with it in place, and leaves the decision cycle as it was.

The decision cycle keeps its 3 ns reserve to ``sol_data`` and ``res_self``.
The enable of the resolved register's clock gate has +2.58 ns routed: the
gate's clock pin sees the edge 1.57 ns after the source, against 2.77 ns at
``choice_left``, so the enable loses about 1.2 ns to skew. The change does not
touch that path.

Still open
----------

* The enable of the resolved register's clock gate is 0.42 ns short of the
  3 ns reserve once routed, because its early clock takes about 1.2 ns.
