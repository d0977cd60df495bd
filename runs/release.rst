Release 1.0
===========

Release 1.0 rebuilds both revisions from committed files in a clean checkout
and signs them off with the release bars.

How it was built
----------------

The checkout was cloned at 7934e19 and ``make gds`` (8 threads) built the base
revision from synthesis to GDS, 1 h 53 min:

======================  ==========  =============================================
Stage                   Time        Result
======================  ==========  =============================================
Synthesis               1 min 49 s  1_2_yosys.v differs from the fifth pass's only
                                    in the source paths of its attributes
Placement               8 min       3_place.odb bit for bit the fifth pass's
Clock tree              6 min       4_cts.odb bit for bit the fifth pass's
Global routing          7 min       no overflow
Detailed routing        52 min      0 violations; 5_2_route.odb bit for bit the
                                    fifth pass's
Routed repair, round 1  29 min      157 delay cells at hold endpoints from
                                    sign-off's parasitics, 7 pin buffers on slow
                                    SRAM data inputs, 6 more hold buffers from
                                    repair_timing, 381 nets rerouted, 0 violations
Routed repair, round 2  2 min       nothing under zero hold or over a limit on
                                    sign-off's new extraction, so the stage ended
======================  ==========  =============================================

The checkout was then moved to 869fcfd. None of the base stages' inputs
differ between the two commits, so the stamps kept them, and ``make signoff
SIGNOFF_FLAGS=--release`` built the base views, the ECO revision (``make eco``:
123 cells added, 20 removed, 0 moved, 229 nets rerouted, 0 violations, the
edit equal to the patched synthesis at every endpoint) and its views, ran
both revisions' sign-off side by side, and ran the own checks.

The figures record
------------------

A first ``make signoff SIGNOFF_FLAGS=--release`` at 02907f7 passed every check of
both revisions but the figures record, which still held the fifth pass's
release database::

    FAIL  record  17 of 18 items passed
            fail excepted_endpoints: 1677, recorded as 1675 (within 0.02)
    SIGNOFF FAIL mpi_engine (not signed off): 29 passed; failed: record

    FAIL  record  17 of 18 items passed
            fail excepted_endpoints: 1685, recorded as 1683 (within 0.02)
    SIGNOFF FAIL mpi_engine_eco (not signed off): 29 passed; failed: record

A release cannot record, so a whole ``signoff run --record`` of each revision
on the same databases wrote the new rows of ``runs/signoff.csv``, and
``make signoff SIGNOFF_FLAGS=--release`` ran again at 869fcfd.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` at 869fcfd, both runs side by side::

    SIGNOFF PASS mpi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mpi_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

=======================  ========================  ========================
Figure                   Base                      ECO
=======================  ========================  ========================
Setup, slow corner       +0.134 ns                 +0.134 ns
Hold, fast corner        +0.0008 ns                +0.0003 ns
Hold, slow corner        +0.094 ns                 +0.094 ns
Logic cells              91,647                    91,749
Cells added, moved       none                      123, 0 (20 removed)
Power                    86.58 mW                  86.61 mW
Static IR drop           0.124% (1.49 mV)          0.124%
drc                      3 of 3, 1,026 s           3 of 3, 1,096 s
lvs                      10 of 10, 1,007 s         10 of 10, 1,080 s
rtl                      7 of 7, 1,161 s           7 of 7, 1,235 s
=======================  ========================  ========================

The routed repair's stop rule left hold thin: its second round saw 32
endpoints under its 0.05 ns margin but none under zero, and sign-off reads
+0.8 ps at the fast corner. The record runs on the same databases, which also
run the kit's extra DRC rules, passed 29 checks each (drc 3,099 s and
3,175 s).

Own checks
----------

===============================  ========================  ========================
Check                            Base                      ECO
===============================  ========================  ========================
Floorplan and pins               PASS                      PASS
Clock tree                       FAIL: skew 0.455 ns;      FAIL: skew 0.457 ns; the
                                 ``u_resolved_mem0``       same two macros (0.327
                                 0.327 ns and              and 0.307 ns); control
                                 ``u_line_mem2`` 0.306 ns  leaves at most 2 sinks
                                 from their capture
                                 flops; control leaves 1
IR feed points                   PASS (259 a rail)         not run (same grid, held
                                                           by the frozen-base check)
SRAM places, supply wiring       not applicable            PASS, 66,139 shapes
Scan shift                       PASS, 9 chains, 120 s     PASS, chain 6 of 728
                                                           flops, 131 s
Four-state reset                 PASS                      PASS
===============================  ========================  ========================

The clock-tree misses stand in ``signoff/pending``, so ``make signoff`` exits
with an error although both sign-off runs pass.

Not checked
-----------

DRC treats the SRAMs as black boxes and, at a release of over 10,000 cells,
leaves out the kit's extra rules. Density is not checked. The ECO copy has no
locked files beside it, so its lock is judged from the project's root (``signoff
run signoff/mpi_engine_eco.toml --only lock,design``, 2 passed).
