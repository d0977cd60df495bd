First full pass: clock tree, routing, GDS and a whole sign-off run
=================================================================

The trial-6 netlist (RTL at ed5d564) was taken through the clock tree,
global and detailed routing, antenna repair, fill and GDS, and then through
``signoff run signoff/mpi_engine.toml`` and the project's own checks
(``make own-checks``). Flow settings are those of commit 209d8a0
(post-tree repair on the worst tenth of the failing endpoints, no repair at
global route, global route as an own step that keeps overflow). NUM_CORES 8.

Flow
----

===========================  ====================================================
Stage                        Result
===========================  ====================================================
Clock tree and repair        14 min 47 s; setup after repair -1.464 ns, TNS
                             -215.6 ns (placement parasitics); 603 hold buffers
Global route                 87 overflows (Metal2 25, Metal3 50, Metal4 4,
                             Metal5 8); setup -3.532 ns, hold -0.145 ns on
                             global-route parasitics
Detailed route               1 h 29 min with three antenna rounds (251, then 7
                             diodes, 258 in all); 22,501 violations after the
                             first iteration, 0 at the end; 0 antenna violations
Final report and GDS         5 min; 6_final.odb, .def, .v, .spef, .gds
Hand-off views               slow, typical and fast Liberty and the LEF, one
                             session a corner (``make -f flow/flow.mk views``)
===========================  ====================================================

Congestion at global route (the tool's table)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          347057        160604           46.28%             0 /  2 / 25
    Metal3          569991        225055           39.48%             3 /  0 / 50
    Metal4          597487         55278            9.25%             0 /  1 /  4
    Metal5          725705         39610            5.46%             2 /  0 /  8
    Total          2240240        480547           21.45%             5 /  3 / 87

.. image:: pass1_congestion.png

The overflow (red) sits at the west mouth of the 50 um gap between the two
resolved-row macros, where every net to the upper macro's pins enters. With
the first layer reductions (0.65, 0.5, 0.15, 0.15) global routing stopped
there with 578 overflows (GRT-0116). The flow's own global-route step then
also stopped after ``-allow_congestion``, because its incremental passes
check congestion again, so the step is now an own script, and Metal2 and
Metal3 are reduced less (0.5 and 0.35). A region adjustment over the gap
made things worse (942 overflows, with layer capacities 57 times the
tracks) and was dropped. The detailed router cleared every overflow.

Attempts that failed on the way, on the trial-5 netlist: setup repair after
the tree over all failing endpoints ran 20 minutes without moving the worst
slack (-2.47 to -1.88 ns), and setup repair at global route ran another 20
minutes (-2.77 to -2.20 ns) before it was stopped. Electrical repair in a
hook after global route stopped twice with EST-0104 after the antenna
jumpers. Trial 5 itself routed globally without overflow.

.. image:: pass1_routed.png

Sign-off run
------------

The tool's lines, in the order they came (figures of the failing items
shortened):

.. code-block:: text

    PASS  lock, design, bench (15 of 15), placement, size, structure,
          coverage, antenna, grid, macros, parasitics, mutants, crossings,
          corners, equiv (6 of 6), constrained, exceptions, sdc
    FAIL  electrical   7 of 19 items passed
          slew/func/slow_1p08V_125C: 78 pins over; worst
            u_solver.u_resolved.u_resolved_mem0.u_macro/A_ADDR[1] 2.703 ns (at most 0.5952)
          capacitance/func/slow_1p08V_125C: 17 pins over; worst
            u_solver.u_resolved.u_resolved_mem0.rdata[41]$_DFF_P_/Q 351.6 fF (at most 300),
            u_line_store.u_line_mem0.u_macro/A_DOUT[23] 102.8 fF (at most 64)
    FAIL  slack        31 of 39 items passed
          setup/func/slow_1p08V_125C: -1.9359 ns, u_solver.u_resolved.data_half
            to u_solver.above_product[77]; 156 of 11214 endpoints miss, by 127.5 ns in all
          hold/func/slow_1p08V_125C: -0.33155 ns, u_line_store.in_data_q[0] to
            u_line_store.u_line_mem0.u_macro/A_DIN[0]; 50 of 11089 endpoints miss
          hold/func/fast_1p32V_m40C: -0.20181 ns, same path; 76 endpoints miss
          output_hold/shift/fast_1p32V_m40C: -0.000164 ns, u_bridge.br_wdata[6] to scan_out[8]
    FAIL  clocks       14 of 16 items passed
          slew/func/typ_1p20V_25C: 312.96 ps (at most 150),
            u_line_store.u_line_mem0.read_strobe$_DFF_P_/CLK; 6 of 5541 pins over

The mutation draw caught 29 of 30 (one survivor, bit 23 of G_LP squared,
which no input reaches). Later in the same run:

.. code-block:: text

    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    FAIL  rtl          5 of 6 items passed
          registers: 99 of 5576 registers' next states differ from the RTL:
            u_depth.g_stage[2].z_q[2], ... and 94 more
          note: 8 registers of the RTL have no partner: u_depth.g_stage[1].z_q[2],
            u_depth.unwrapped_q[0], u_depth.theta_first[0], u_depth.theta[0],
            u_depth.high_up[0] and 3 more
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed

Static IR drop, fed at the 468 points where the chip's TopMetal2 straps
cross the block's pins: 0.09% on VDD (worst 1.10 mV) and 0.10% on VSS
(1.15 mV), against 3%. LVS treats the SRAMs as the kit's black boxes.

The drc check had not reported when this record was landed, 75 minutes
into it. Its decks for the front-end and well tables had finished with 0
items, and five of its six extra decks (among them the latch-up rules LU.a
and LU.d) with 0 errors. The back-end deck (metals and vias) and one extra
deck were still running, so DRC of the metal layers is unchecked in this
pass. The goals, levels and record checks come after it and had not
reported either.

The rtl failure is the depth unit's: bits that are constant in the RTL
(the lowest bits of the angle and of some CORDIC z stages) are removed by
synthesis, so those registers have no partner in the netlist and everything
they feed is undecided. The RTL must drop those bits. The equivalence of the
final netlist with the synthesized one passes.

Setup at the slow corner by endpoint group, from the routed database and
the flow's own extraction (OpenROAD, 6_final.spef; sign-off's extraction
with its max-RC factor reads the worst path 0.4 ns lower):

==================================================  ==========  =========
Group                                               Worst (ns)  Endpoints
==================================================  ==========  =========
u_solver.above_product                              -1.53       38
u_solver.g_lane[*].g_lp1 (lane stage 1)             -1.43       24
u_solver.g_lane[*].b_l1 (lane stage 1)              -1.25       24
u_solver.g_lane[*].n_sum2 (lane stage 2)            -0.77       14
u_solver.g_lane[*].n_p2                             -0.53       4
u_solver.g_lane[*].n_difference2                    -0.51       9
u_depth.g_stage[*].y_q, x_q                         -0.20       5
==================================================  ==========  =========

The decision cycle has +4.55 ns routed (``sol_data``) by the same reading,
so the 3 ns reserve of DR9 holds. The third lane cycles are at +0.01 and
+0.14 ns.

Own checks
----------

==============================  ========  ==========================================
Check                           Result    Figures
==============================  ========  ==========================================
Floorplan and scan targets      PASS      core 2669.28 x 1334.34 um, 53.02% at
                                          floorplan, 0 north pins, nine chains
Clock tree                      FAIL      clk: 5,455 flops, insertion 2.306 to
                                          2.996 ns (mean 2.582), skew 0.690 ns
                                          against 0.5; pclk: 86 flops, skew 0.031
                                          ns; macros within 0.191 ns of their
                                          capture flops
DR8 leaf fanout                 PASS      control register and frame copy leaves
                                          have 1 sink each
IR feed points                  PASS      468 points match the routed grid
Scan shift (Icarus)             PASS      chains of 643 x 6, 645, 638 and 86 flops,
                                          217 s of simulation
Four-state reset (Icarus)       PASS      no control output unknown after reset
==============================  ========  ==========================================

Diagnosis
---------

Setup misses are the known RTL groups (lane stage 1, the above-pixel
products and the lane's four-term sums), and routing added about 0.5 ns to
the above-pixel products, whose operands come from the resolved stack's
capture flops in the gap. The slew, capacitance and hold misses at the
resolved macro's inputs and at the line-store read data come from skipping
repair at global route. Long nets into the gap and from the ``A_DOUT`` pins
were never buffered on routing parasitics, and the hold fixes of the tree
stage were made on placement parasitics. The clock skew of 0.69 ns is
between the gated branches and the register tree.

Next
----

* A routed ECO stage: ``repair_design`` and hold repair on the extracted
  database, with incremental routing, for the electrical and hold misses.
* A wider or differently fed gap for the resolved stack, so global routing
  ends without overflow.
* The RTL's lane stage 1 and the above-pixel products, as in the trial-6
  record.
