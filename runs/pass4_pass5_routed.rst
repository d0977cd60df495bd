Fourth and fifth full passes: completed sums, macro pins, calibrated wire RC
=============================================================================

Both passes take the RTL of a01206d, where lane 1 completes each candidate's dot
product before the decision's choice selects it (91,342 logic cells by the size
check, 645 more than the third pass). The outline is the frozen one, at 53.05%
floorplan utilization. Both run ``make -f flow/flow.mk synth floorplan place cts
route finish`` at NUM_CORES 8, in copies of the working tree whose ``build`` is
their own.

The fourth pass has the flow of cb6d82c and e4c7609: every macro's capture flops
and pin drivers under its pins, the macros' clock pins joined to the tree by
arrival, and the constraints as sign-off reads them. It estimates wires with the
kit's RC. The fifth pass adds the wire RC fitted to the third pass
(``flow/layer_rc.tcl``) and a setup margin of 0.34 ns after the tree (312fc71,
run record "Parasitics correlation on the third pass"). It starts from the fourth
pass's synthesis.

Before and after
----------------

==============================  ==================  ==================  ==================
Figure                          Third pass          Fourth pass         Fifth pass
==============================  ==================  ==================  ==================
Logic cells (size check)        90,697              91,342              91,342
Placed WNS / TNS                -0.13 / -0.13 ns    -0.142 / -0.41 ns   -0.275 / -0.452 ns
Wire RC of the estimate         kit                 kit                 fitted
After the tree, WNS             -0.065 ns           +0.045 ns           +0.193 ns
clk skew after the tree         0.558 ns            0.421 ns            0.315 ns
Macro clock to capture flops    up to 0.404 ns      up to 0.106 ns      up to 0.165 ns
Hold buffers after the tree     719                 677                 575
Global-route overflow           0                   0                   0
Global-route estimate           -1.393 ns           -0.887 ns           -0.506 ns
Detailed route                  1 h 20 min, 0       53 min, 0           45 min, 0
Setup on sign-off's parasitics  -0.542 ns           -0.451 ns           +0.132 ns
  before the routed repair
==============================  ==================  ==================  ==================

The tree-stage figures are the own clock-tree check on ``4_cts.odb`` with the
placement estimate. The last row is the routed repair stage's first reading,
with sign-off's SPEF of each corner loaded.

The third pass's failing stage is gone: at placement the fourth pass's four
failing endpoints are lane 0's dot product (``lane0_dot_a``), and lane 1's shift
stage no longer appears. With the fitted RC the placed estimate is more
pessimistic (-0.275 ns), as the correlation record predicts, and repair after the
tree then works against the margin. The fifth pass reached routing with +0.132 ns
of setup at sign-off's slow corner, where the fourth had -0.451 ns.

Macro pins and clocks
---------------------

In both passes the gap script reported each line-store macro and the lower
resolved macro with 53 or 54 capture cells under its pins, 1 to 7 drivers moved
and 5 to 11 pin buffers. The macro clocks joined the tree within 0.17 ns of their
capture flops (``u_line_mem0`` and ``u_line_mem1`` behind four buffers of their own,
the others directly). Skew after the tree fell to 0.315 ns in the fifth pass.

The routed repair stage
-----------------------

The routed repair now reads sign-off's own SPEF for slow, fast and typical. It
was first run on the rebuilt third pass. Its reading before repair equalled
sign-off's (setup -0.542 ns), and afterwards sign-off measured hold +0.019 ns on
every item, 3 slew and 14 capacitance pins over (from 5 and 32), and clocks,
routing, antenna and placement passing. Its setup repair, however, had strung 26
``rebuffer`` cells along lane 1's worst path, which its estimate read at -0.158 ns
and sign-off at -0.659 ns, so setup repair was taken out of the stage.

On the fourth pass the first version of the stage also fixed nine nets over the
flow's fanout limit with ``sg13g2_buf_1`` cells. One of them drove 182 fF with a
slew of 1.15 ns after routing, and sign-off setup fell from -0.451 to -1.04 ns.
With electrical repair limited to the nets over a slew or capacitance limit, the
stage left::

    OPEN  slack        setup/func/slow -0.48804 ns, lane1_right[7] to
                       kept_dot_pair[47], 59 of 12535 endpoints;
                       output_hold/shift/fast -0.20645 ns at scan_out[8]
    OPEN  electrical   1 slew pin, u_resolved_mem1 A_DIN[0] 0.6314 ns (at most 0.5952)

The macros' capacitance misses are gone in both passes. Hold at the macros passes
at every corner. The one hold miss is in shift mode at ``scan_out[8]``, which
repair_timing left after 200 buffers in the fourth pass and 15 in the fifth. The
stage now gives that port a delay cell ahead of its output buffer.

Sign-off of the fifth pass
--------------------------

``signoff run signoff/mpi_engine.toml --only`` with every check but drc and
record, ``build/flow`` pointing at the fifth pass::

    OPEN  slack        33 of 39; hold/func/slow -0.18323 ns, in_data_q[35] to
                       u_line_mem0 A_DIN[35], 2 endpoints; typical -0.12212 ns,
                       fast -0.10523 ns (3 endpoints); the same in shift mode
    OPEN  electrical   17 of 19; slew 1 pin, u_resolved_mem1 A_DIN[0] 0.7753 ns
                       (at most 0.5952)
    figures: setup_slack_ns=0.12928 hold_slack_ns=-0.18332 power_mw=86.56
    SIGNOFF PARTIAL mpi_engine (not signed off): 26 passed; open: slack,
    electrical; not applicable: frozen, rebuilt, levels, faults; not run: drc,
    record

Setup passes at every corner and in both modes. Everything else passed: lock,
design, bench 15/15, coverage, mutants (29 of 30 and 20 of 20, the known
survivor), gatesim 22/22, size (91,342), equiv 6/6, rtl (483 of 20,450 compare
points rest on random cycles), structure, crossings, placement, macros, grid,
routing, antenna, power (86.6 mW), ir (0.104% VDD, 0.124% VSS), lvs 10/10,
corners, parasitics, clocks, sdc, constrained, exceptions and goals.

The hold misses are on ``u_line_mem0``'s write data, whose library hold time is
0.97 ns. Its clock pin was joined to the tree behind four buffers, so it arrives
with the capture flops (2.81 ns) and after the write-data flops (2.50 ns). The
routed repair stage read +0.050 ns on these paths after its 15 buffers, but it
estimates the nets it changes from placement, and after the reroute sign-off
read -0.183 ns. A second round of the stage, reading sign-off's extraction of
the repaired database, is the next run.

Own checks on the fifth pass (``make own-checks``):

==========================  ======================================================
Check                       Result
==========================  ======================================================
Floorplan and scan targets  PASS (53.05%, nine chains, 723 to 726 flops on clk)
Clock tree                  FAIL: clk skew 0.460 ns (target 0.5, passes);
                            capture flops of ``u_resolved_mem0`` up to 0.327 ns and
                            of ``u_line_mem2`` up to 0.311 ns before their macro's
                            clock (target 0.3); the other four within 0.103 ns
IR feed points              PASS
Scan shift                  PASS, every chain
Four-state reset            PASS
==========================  ======================================================

``signoff run signoff/mpi_engine.toml --only drc``, on its own beside the other
checks::

    PASS  drc          3 of 3 items passed, 2828 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist
          note: density was not checked

Not run on the fifth pass: the record of figures and the hand-off views.

Two more rounds of the routed repair
------------------------------------

The fifth pass's hold misses were then attacked twice more on its finished
database, each time with ``make -f flow/flow.mk route-eco`` in a copy of the
previous round's flow folder.

==========================  ==================  ==================  ==================
Figure (sign-off)           Fifth pass          Second round        Third round
==========================  ==================  ==================  ==================
Stage's script              761104e             761104e             44a84bf
Setup, slow corner          +0.129 ns           +0.129 ns           +0.129 ns
Hold, worst corner          -0.183 ns           -0.183 ns           +0.049 ns
Slew pins over              1 (0.775 ns)        1 (0.775 ns)        0
Capacitance pins over       0                   0                   0
==========================  ==================  ==================  ==================

The second round read -0.183 ns before its repair, like sign-off, but its
repair_timing then reported the paths met after 14 buffers on other endpoints and
left them unchanged. After the first change the stage estimates every net from
placement, and there the paths to ``u_line_mem0``'s write data looked met. The
third round's script (44a84bf) lists the endpoints under the hold margin and the
input pins over the slew limit on sign-off's parasitics before it changes
anything, and gives them delay cells and pin buffers first::

    Hold endpoints under the margin on sign-off's parasitics: 6
    Slew at u_solver.u_resolved.u_resolved_mem1.u_macro/A_DIN[0]: sg13g2_buf_4 added at the pin
    Hold at u_line_store.u_line_mem0.u_macro/A_DIN[35] on sign-off's parasitics: -0.183 ns, sg13g2_dlygate4sd3_1 added

Sign-off's slack and electrical run on the third round's database::

    figures: period_ns=8.695 setup_slack_ns=0.12882 hold_slack_ns=0.049248

Both checks then failed only on their pending rows, which were removed. The
release database is this one: the fifth pass, finished, with the routed repair
run twice more (the stage of 761104e, then that of 44a84bf). A rebuild from the
committed flow runs the stage once, with the script of 44a84bf.

Sign-off of the release database
--------------------------------

``signoff run signoff/mpi_engine.toml --record`` on the third round's database,
every check::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 3098 s
    figures: setup_slack_ns=0.12882 hold_slack_ns=0.049248 power_mw=86.562
    SIGNOFF PASS mpi_engine: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The record wrote 16 figures to ``runs/signoff.csv``. The own checks on the same
database: floorplan and scan targets PASS, IR feed points PASS, scan shift and
four-state simulations PASS, clock tree FAIL (skew 0.461 ns passes; capture flops
of ``u_resolved_mem0`` and ``u_line_mem2`` up to 0.328 and 0.311 ns before their
macro's clock, against 0.3).
