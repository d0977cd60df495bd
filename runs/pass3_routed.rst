Third full pass: registered lane-1 operands and the resolved gap
=================================================================

The third pass takes the RTL of trial 10 (e628318, the resolved store's
output register and the registered lane-1 operands) to GDS with a new
placement of the resolved stack's gap. Its flow is that of 5201cc4
(``make -f flow/flow.mk floorplan place cts route finish``, NUM_CORES 8, in a
copy whose synthesis was taken from trial 10, the same RTL and settings). The
routed repair stage (``flow/route_eco.tcl``) ran inside the route target.

The resolved gap
----------------

In the second pass the slew and capacitance misses all sat on the upper
resolved macro. Its nets were 1.4 to 2.3 mm long, because the placer had put
the macro's capture flops and drivers under the lower macro, and the lower
macro's flops into the gap. A half-perimeter wire model sees both places as
close to the pins. The gap is now a soft blockage during global placement.
Afterwards ``flow/gap.tcl`` moves the upper macro's 53 capture flops and its
clock gate under their pins, and puts a buffer at the gap's mouth on each of
the 119 nets that cross the gap's edge.

The first global route of this pass ended with 2,385 overflows around the
stack (5,691,859 um of wire, 8 min 11 s). The upper macro's 271 tie cells
(mask and test pins, and the capture flops' resets) had been kept out of the
gap with everything else, so their nets crossed the lower macro, where no
vertical track is free. The run was stopped before detailed routing. With the
tie cells placed in the gap too (5201cc4), global route had no overflow and
took 1 min 3 s.

The gap script first gave each mouth buffer and its net the same name. A
Verilog netlist cannot hold that, so sign-off's rtl, equiv, structure,
crossings, power and ir checks and the scan simulation stopped on the
finished database. The nets are now named ``gap_mouth_net*`` (4563771). The
finished database of this pass was renamed with ``make -f flow/flow.mk
gap-net-names``, which also writes its netlist and parasitics again; wires and
placement are unchanged, and the GDS is the one written before.

Flow
----

==============================  =====================  =====================
Figure                          Second pass (e2a947a)  Third pass (e628318)
==============================  =====================  =====================
Logic cells (size check)        91,128                 90,697
Die                             2774.88 x 1398.60      2780.16 x 1402.38
Placed setup WNS / TNS          -0.434 / -9.3 ns       -0.13 / -0.13 ns
After tree and repair           -0.204 ns              -0.065 ns
Hold buffers after the tree     732                    719
Global-route overflow           18                     0
Global-route setup estimate     -2.716 ns              -1.393 ns
Detailed route                  1 h 34 min, 0          1 h 20 min, 0
Antenna violations              0                      0 (121 repaired)
Routed repair stage             not run                61 hold buffers, 0
Setup, flow extraction          not read               -0.527 ns, -16.3 ns
==============================  =====================  =====================

Sign-off
--------

``signoff run signoff/mpi_engine.toml --record`` with every check but drc
(drc runs on its own), ``build/flow`` pointing at this pass::

    OPEN  slack        setup/func/slow -0.54229 ns, choice_partner to
                       g_lane[1].ll_lp_negated1[10], 94 of 12684 endpoints,
                       16.81 ns in all; hold/func/fast -0.063868 ns at
                       u_resolved_mem1 A_WEN, 6 endpoints (typical -0.00444 ns,
                       1 endpoint)
    OPEN  electrical   slew 5 pins, worst u_resolved_mem1 A_ADDR[6] 0.8664 ns
                       (at most 0.5952); capacitance 32 pins, worst
                       u_resolved_mem1 A_DOUT[12] 102.2 fF (at most 64)
    FAIL  clocks       16 of 17 items; the one failure is the second pass's
                       pending row, since no clock item fails any more

    SIGNOFF FAIL mpi_engine (not signed off): 25 passed; failed: clocks;
    open: slack, electrical; not run: drc

Everything else passed: lock, design, bench 15/15, coverage, mutants (the
known survivor), gatesim 22/22, size, equiv 6/6, rtl (483 of 20,684 compare
points rest on random cycles), structure, crossings, placement, macros, grid,
routing, antenna, power (87.6 mW), ir, lvs 10/10, corners, parasitics, sdc,
constrained, exceptions and goals. The record wrote 16 figures to
``runs/signoff.csv``.

Routed setup moved from -1.773 ns to -0.542 ns. The read path of the
resolved store no longer appears. All 23 endpoints that fail by the flow's
nominal extraction sit in lane 1's shift stage, whose path starts at the
decision's ``choice_partner``, selects the dot-product pair and completes it
in a ripple adder before the shift::

    -0.28  5  u_solver.g_lane[1].ll_lp_negated1
    -0.23  3  u_solver.g_lane[1].lp_negated1
    -0.19  3  u_solver.g_lane[1].pp_less_lp1
    -0.19  4  u_solver.g_lane[1].pp_plus_lp1
    -0.12  4  u_solver.g_lane[1].ll_less_lp1
    -0.04  1  u_solver.g_lane[1].b_l1

No capacitance or slew miss is on the upper resolved macro any more (its
``A_DOUT`` load was 323 fF). The misses left are the data outputs of the
lower resolved macro and of ``u_line_mem0``, ``u_line_mem1`` and
``u_line_mem3`` (up to 102 fF against 64), two address pins of the lower
macro and ``u_line_mem3``'s ``A_WEN``. The routed repair stage does no slew
or capacitance repair. The hold misses are on the lower macro's write enable
at the fast corner. The repair stage reported +0.030 ns of hold after its
buffers, by its own extraction, so its view and sign-off's differ there by
about 0.09 ns; the cause was not found.

Own checks
----------

==========================  ======================================================
Check                       Result
==========================  ======================================================
Floorplan and scan targets  PASS (nine chains, 728 to 736 flops on clk, 86 on pclk)
Clock tree                  FAIL: clk skew 0.659 ns (target 0.5); capture flops of
                            ``u_resolved_mem1`` up to 0.785 ns and of
                            ``u_line_mem3`` up to 0.375 ns from their macro's
                            clock (target 0.3); ``u_resolved_mem0`` within
                            0.106 ns; control leaves of one sink
IR feed points              PASS (the committed points match the routed grid)
Scan shift                  PASS, every chain
Four-state reset            PASS
==========================  ======================================================

DRC
---

``signoff run signoff/mpi_engine.toml --only drc``, on its own beside the
other checks::

    PASS  drc          3 of 3 items passed, 6220 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist
          note: density was not checked

Dominance rule change on this pass
----------------------------------

``make eco`` on this pass's routed database (the ECO script of 4563771):
123 cells added, 11 removed, 0 moved, 228 nets to reroute, detailed route 0
violations after two antenna rounds. From the patched copy,
``signoff run signoff/mpi_engine_eco.toml`` with a subset of checks::

    PASS  placement    3 of 3
    PASS  structure    7 of 7
    PASS  frozen       8 of 8 (clock_tree: frozen.except allows 2 changes)
    FAIL  equiv        5 of 6: 1 of 6277 registers' next states differ from
                       the synthesised netlist: u_solver.left_partner_wins
    FAIL  slack        setup -0.54169 ns (95 endpoints), hold fast -0.061248 ns
    FAIL  electrical   the base's misses, unchanged

So on this database the script leaves one outcome register on the old rule.
In the second pass's rehearsal equiv passed. The nets that the script
replaces are found by function, and here ``left_partner_wins`` must read a
form of n_L - n_P > 0 that the search did not find. That is open. The ECO's
rtl, routing, antenna, bench, lvs and drc were not run on this pass, and the
slack and electrical misses are the base's.
