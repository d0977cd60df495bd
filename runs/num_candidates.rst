Sizing: NUM_CANDIDATES
======================

The number of candidate surfaces is the sizing parameter of the solver. We
counted the solver's cells at the first synthesis, and later synthesized the
whole engine at each of the three legal settings.

Counts
------

=====================  ===============================  ============================
NUM_CANDIDATES         Solver and resolved store        Whole engine, logic cells
=====================  ===============================  ============================
2                      24,108                           82,862
3                      27,667                           90,697
4                      36,892                           106,191
=====================  ===============================  ============================

The solver counts are Yosys ``synth -flatten -booth`` generic cells of
``unmix_solver`` with ``resolved_store``, at commit ad3dd6e.

The whole-engine counts are the flow's synthesis of commit b4a4d6f (booth
mapping, ABC area script), whose RTL is that of e628318. For 2 and 4 only the
default of ``NUM_CANDIDATES`` in ``mpi_engine`` was changed, in a scratch
copy of the working tree. That tree differed from b4a4d6f only by a die-area
goal, which the size check does not judge. Each netlist was then counted by
the size check (logic cells without buffers and ties)::

    make -f flow/flow.mk synth
    signoff run signoff/mpi_engine.toml --only size --out build/signoff/size

The count for 3 is that of trial 10 and pass 3. A synthesis of the unchanged
head run the same way repeated it exactly. Setting 4 fails the size check::

    FAIL  size         1 of 2 items passed, 34 s
            fail cells: 1.0619e+05 cells (at most 93000), buffers and ties aside; 62000 planned

==============================  ==========  ==========  ==========
Figure                          2           3           4
==============================  ==========  ==========  ==========
Logic cells (size check)        82,862      90,697      106,191
Size check (at most 93,000)     pass        pass        fail
Flops (``sg13g2_dfrbpq_1``)     5,981       6,275       6,611
Clock gates                     61          62          63
Netlist cells, with buffers     168,215     184,316     215,745
Chip area, Yosys stat (um2)     2,548,794   2,698,755   2,973,567
Cell area without buffers       1.026 mm2   1.118 mm2   1.275 mm2
Synthesis time                  2 min 18 s  2 min 38 s  3 min 14 s
==============================  ==========  ==========  ==========

The chip area from Yosys includes the six macros (0.90 mm2) and the ABC
buffers. The cell area without buffers is the stat's cell counts times the
slow Liberty's areas, less every ``sg13g2_buf_*`` cell.

We used to estimate 2 and 4 at about 62,500 and 75,300 cells, by moving
trial 1's count of 66,051 by the solver's difference. The measured steps from
3 are -7,835 and +15,494 cells, well above the solver's -3,559 and +9,225.

Every setting is far above the planned 31,000 cells, 2.7 times at 2 and 2.9
times at 3. At the first synthesis the edge detector alone was about 21,000
cells, because its four opposite pairs at two frequencies need 32 products a
pixel (16 multipliers, each used in both cycles of a slot), and the depth
unit was about 6,000. The candidates move the total by 9% down at 2 and 17%
up at 4.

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
pixel is discarded. Setting 2 would save about 9% of the cells (7,835) and
remove most of the correction the block exists for. Setting 4 is 13,191
cells over the size check's limit. We therefore keep the planned 3. The
design stays about three times the planned size at this setting. No logic was
added or cut to change the count.

Not run at 2 and 4: placement, timing, the bench and every sign-off check but
size.
