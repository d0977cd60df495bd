Dominance rule change on the fifth pass
=======================================

``make eco`` (flow of 8c30ee9) on the fifth pass's routed database, before the
routed repair's later rounds: 123 cells added, 20 removed, 0 moved, 229 nets to
reroute, detailed route 0 violations and no antenna violation. The net search now
works at the outcome registers' input cones and checked the whole edit against the
patched synthesis before the database was touched.

From the patched copy (``build/eco/src``), ``signoff run
signoff/mpi_engine_eco.toml --only`` with every check but lock, drc and record::

    FAIL  electrical   the base's slew pin, u_resolved_mem1 A_DIN[0] 0.7753 ns
    FAIL  slack        the base's hold misses, u_line_mem0 A_DIN, -0.18285 ns
                       at the slow corner (2 endpoints)
    figures: cells_added=123 cells_moved=0 power_mw=86.594
    SIGNOFF FAIL mpi_engine_eco (not signed off): 26 passed; failed: slack,
    electrical; not run: lock, drc, record

Everything else passed: design, bench 16/16 (the changed rule's cases), coverage,
mutants (29 of 30, the base's survivor), gatesim 24/24, size, equiv 6/6, rtl
(483 of 20,456 compare points rest on random cycles), frozen 8/8 (two clock-tree
changes allowed), structure, crossings, placement, macros, grid, routing, antenna,
power, ir, lvs 10/10, corners, parasitics, clocks, sdc, constrained, exceptions
and goals (6 of 6, with at most 150 cells added and 300 moved).

The two failures are the base's, unchanged by the edit: its slack and electrical
items fail here because the ECO configuration has no pending list. drc and lock
were not run on the ECO database (lock is judged from the base's root by ``make
eco-test``).

On the release database
-----------------------

``make eco`` on the release database (the fifth pass after three routed repair
rounds): 123 cells added, 20 removed, 0 moved. From the patched copy,
``signoff run signoff/mpi_engine_eco.toml`` with every check::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 3275 s
    ERROR record       runs/signoff.csv has no row for mpi_engine_eco: run once
                       with --record, and commit it
    SIGNOFF FAIL mpi_engine_eco (not signed off): 29 passed; failed: record

Every check of the design passed. The one failure is the figures record, which
needs a run with ``--record`` that writes the ECO revision's row into
``runs/signoff.csv``.

A whole ``signoff run signoff/mpi_engine_eco.toml --record -j 4`` from the same
copy then gave (68 minutes, drc 4,055 s)::

    SIGNOFF PASS mpi_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    cells_added 123, cells_removed 20, cells_moved 0, logic_cells 91,749
    setup_slack_ns 0.128829, hold_slack_ns 0.049388, power_mw 86.5974

Its 16 figures are the ``mpi_engine_eco`` rows of ``runs/signoff.csv``. The
lock is not judged from the copy, which has no locked files beside it; ``make
eco-test`` judges it from the project's root.
