Sizing: NUM_CANDIDATES
======================

The number of candidate surfaces is the sizing parameter of the solver. We
counted cells at the first synthesis and compared the three legal settings.

Counts
------

=====================  ===============================  ============================
NUM_CANDIDATES         Solver and resolved store        Whole engine, logic cells
=====================  ===============================  ============================
2                      24,108                           about 62,500 (estimate)
3                      27,667                           66,051 (trial 1)
4                      36,892                           about 75,300 (estimate)
=====================  ===============================  ============================

The solver counts are Yosys ``synth -flatten -booth`` generic cells of
``unmix_solver`` with ``resolved_store``, at commit ad3dd6e. The whole-engine
count for 3 is the flow's synthesis of trial 1 (ABC area script, logic cells
without buffers, as the size check counts them). The other two are that count
moved by the solver's difference, so they are estimates.

Every setting gives about twice the planned 31,000 cells. The edge detector
alone is about 21,000 cells, because its four opposite pairs at two
frequencies need 32 products a pixel (16 multipliers, each used in both
cycles of a slot), and the depth unit is about 6,000. The candidates move
the total by less than 15%.

Function at each setting
------------------------

Setting 2 is nearest to 31,000 cells, but it leaves only {L, A}. We ran the
reference model on the bench's scenes at both settings (``model/cases.py``
with the solver's candidate count changed, same seeds):

==============  ==========================  ==========================
Case            Resolved pixels, 3          Resolved pixels, 2
==============  ==========================  ==========================
workload        126                         22
scenes          231                         26
borders         32                          0
settings        128                         0
solver_corners  38                          0
==============  ==========================  ==========================

Without R, an edge pixel on a vertical edge has only the pixel above as a
partner, which lies on the same side of the edge as L, so nearly every such
pixel is discarded. Setting 2 would save about 5% of the cells and remove
most of the correction the block exists for, so we keep the planned 3. The
design stays about twice the planned size at this setting. No logic was
added or cut to change the count.
