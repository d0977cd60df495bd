Partner choice with L: layout
=============================

The first base with the partner choice with L (2c88004, run record "Partner
choice with L: RTL and placed trials") was stopped in its third routed repair
round with setup at -0.693 ns. This record covers what its clock tree stage
left behind, the flow changes that came of it and the base laid out again with
them.

What the first base's clock tree stage left
-------------------------------------------

Each figure below was read from that run's ``4_cts.odb`` in a session of its
own: the slow Liberty, ``flow/layer_rc.tcl``, placement parasitics and
propagated clocks, with ``constraints/func.sdc`` or ``flow/flow.sdc`` as named.

* The stage's setup repair reached +0.074 ns in its own view at its 280th
  iteration, against the 0.34 ns margin. From there its worst endpoint was
  ``u_bridge.br_wdata[18]`` SCE: ``scan_en`` has a core clock budget in the
  flow's SDC, so its paths into the bridge's ``pclk`` flops fell under the 8 ns
  bound between the clocks. The repair spent its last 340 iterations there
  and inserted 126 more buffers (208 in all).
* 108 of the 208 ``rebuffer`` cells sat in chains of two to fifteen
  ``sg13g2_buf_1`` in series, each chain within about 40 um. On the worst
  path, from ``kept_dot_pair[32]`` into back end 2's shift stage, twelve of
  them took 1.55 ns; the hold slack through that chain was +2.52 ns, so it
  served no hold check.
* On the written database that path read -0.31 ns with ``flow/flow.sdc``
  (the repair's last view was +0.074 ns): its buffers were legalized after
  the repair had timed them.
* Removing the 108 chained cells from a copy and repairing setup again by
  sizing, pin swaps and cloning alone gave -0.003 ns (not legalized), with
  back end 2's shift stage still the worst.

The clocks of that path part at the root: the launch ``branch_dot_clk`` and
the capture ``lane_stage1_clk`` each have about 2.9 ns of insertion, so the
5% early and late derates cost the path about 0.23 ns beyond the common part
(0.059 ns of reconvergence credit).

Flow changes
------------

* 5c5c131, ``flow/post_cts.tcl``: after the tree stage's repair and
  legalization, every ``rebuffer`` cell that drives or is driven by another in
  a one-load chain is removed, setup is repaired again without buffering and
  hold once more, and the cells are legalized again. A check stops the stage
  (FLW-0838) if any chained cell is left after the removal; it was seen to
  fail on the first base's ``4_cts.odb`` with the removal left out (108
  chained cells found).
* 5c5c131, ``flow/flow.sdc``: ``scan_en`` and ``scan_mode`` into ``pclk``'s
  flops are bounded at 16 ns, and the chains' ends have no ``-max`` output
  budget. Sign-off's constraints are unchanged: functional mode holds both
  controls low and bounds ``scan_out`` at 8 ns, and shift mode times them at
  a 40 ns period.
* ba81bc5, ``flow/route_eco.tcl``: each routed repair round repairs setup
  under its 0.1 ns margin on sign-off's parasitics by sizing and pin swaps
  only (``repair_timing -setup -skip_buffering -skip_gate_cloning
  -skip_buffer_removal``). Sized cells and their nets are legalized and
  routed again with the round's other changes.

The base laid out again
-----------------------

A clone of 5c5c131 with an empty build folder ran ``make gds``; its route
stage started after ba81bc5 was pulled, and only ``flow/route_eco.tcl``
differs between the two, so the stages before it are what a clean run at
ba81bc5 gives.

==================================  ==============================================
Stage                               Figure
==================================  ==============================================
clock tree stage's first repair     +0.136 ns in the repair's view, 550 hold
                                    buffers
chained rebuffers removed           109
second repair (no buffering)        +0.163 ns in the repair's view
written ``4_cts.odb``,              setup +0.163 ns, TNS 0; 25 register
``constraints/func.sdc``            endpoints under 0.33 ns, all in the three
                                    back ends but ``kept_right17``; 87
                                    ``rebuffer`` cells left, none chained
global route (flow's estimate,      WNS -0.516 ns, TNS -31.3 ns (the first base:
``flow/flow.sdc``)                  -0.856 and -58.5 ns), 6.94 m of wire
global route                        no overflow, 28.86% of the resources
detailed route                      0 violations, 0 antenna violations after
                                    the antenna iterations
==================================  ==============================================

Routed repair rounds
--------------------

Each round's report is on sign-off's extraction of the database before it
(setup items are register paths under zero, hold items register or macro pins
under 0.05 ns, skew the spread of the clk flops' slow arrivals). Round 1 ran
with the rules of ba81bc5, rounds 2 to 4 with those of 2525fa4, which count a
late flop against a clean round only where a net within reach could take it
(36 of round 1's 59 late flops had none: the whole gated branches of
``u_depth.g_side`` and ``u_line_mem1``'s capture flops, and four spare
flops). Both versions size cells for setup; a90974f and 71a2fe1 came later.

=====  =========================  =====  =====  ======  ================================
Round  Setup, worst register      Setup  Hold   clk     Changes in the round
       path (ns)                  items  items  skew
=====  =========================  =====  =====  ======  ================================
1      -0.001                     1      220    0.539   6 cells sized, 192 hold cells,
                                                        23 late flops moved, 9 clock
                                                        slope buffers; 566 nets rerouted
2      -0.030                     2      7      0.647   16 cells sized, 9 hold cells,
                                                        11 late flops moved; 79 nets
3      -0.248                     4      1      0.644   23 cells sized, 1 hold cell, 6
                                                        late flops moved; 67 nets
4      -1.086                     9      2      0.648   stopped before any change
=====  =========================  =====  =====  ======  ================================

Every setup item is the same path of back end 1, from ``g_unit[1].b_l1[2]``
to ``g_unit[1].n_difference2[16..24]`` (its numerator). Sizing on sign-off's
parasitics made it worse in each round: the resized cells were legalized and
their nets routed again, and on round 3's database nets of that path that had
carried about 0.01 pF carried 0.02 to 0.04 pF (``_230043_`` 0.029 pF,
``_230057_`` 0.028 pF with 0.45 ns of slope). The run was stopped in round 4
before it wrote anything, and round 2's finished database (its report above
is round 3's) was taken as the base: setup -0.248 ns on four endpoints, hold
met, no electrical item. 71a2fe1 then took setup repair out of the rounds
again. The clock skew rose from 0.539 to 0.648 ns over the rounds: the clock
slope repair's buffers for ``spare_01`` and the register file's
``frame_clk`` leaves made those flops the latest (3.328 ns).

The ECO splice check (``flow/eco_nets.py``) stopped on this base: the patched
synthesis has ``u_solver.g_unit[2].n_difference2[0]``, which the base's
synthesis merged into ``n_sum2[0]`` (equal registers). a90974f takes such a
register as merged into its twin where every input pin carries the same
values, leaving the change's own new flops out (with them in, it paired
``ctrl_left_bias`` with ``u_regs.edge_amp[2]``, and the next-state check
failed on two pins). As committed, all 14,752 register pins of the patched
netlist match.

Sign-off of round 2's base
--------------------------

``signoff run signoff/mpi_engine.toml`` on round 2's finished database (26
passed): slack failed with setup -0.248 ns at the slow corner, four endpoints
of back end 1 (``g_unit[1].b_l1[2]`` to ``g_unit[1].n_difference2[21..24]``,
0.645 ns in all); size is open (1.0658e+05 logic cells against 93,000, listed
in ``signoff/pending``); record failed, since ``runs/signoff.csv`` holds
release 1.1's figures (for example 5.175 m of wire against 4.298 m and
106.5 mW against 87.7 mW). Every other check passed: electrical 19 of 19,
clocks 16 of 16, lvs 10 of 10, drc 3 of 3 (2,932 s), rtl, equiv, gatesim,
ir, power, routing, antenna (lock, frozen, rebuilt, levels and faults not
applicable).

Useful skew at the last misses
------------------------------

The four flops of those endpoints launch only paths with 3.47 ns of setup
slack or more, and their data pins have 0.79 to 0.93 ns of hold at the fast
corner (sign-off's extraction of round 2's base). ``flow/setup_skew.tcl``
(6a3d680, ``make -f flow/flow.mk setup-skew``, now the route stage's last
step) puts each such flop behind ``sg13g2_buf_4`` clock buffers of its own,
one chain a leaf net, and checks hold at every pin of the delayed flops
again, the scan path into SCD included; a delay cell would go ahead of an SCD
under 0.1 ns. It stops where a miss cannot be mended so: before it judged
SCD and D apart it stopped on this base, since the SCD hold (0.272 ns) was
under the three buffers' 0.36 ns. On round 2's base::

    u_solver.g_unit[1].n_difference2[23]$_DFF_P_ on clknet_leaf_18_u_solver.lane_stage2_clk: setup -0.248 ns, 3 buffers, paths out 3.909 ns, hold 0.833 ns
    u_solver.g_unit[1].n_difference2[24]$_DFF_P_ on clknet_leaf_19_u_solver.lane_stage2_clk: setup -0.224 ns, 3 buffers, paths out 3.474 ns, hold 0.793 ns
    u_solver.g_unit[1].n_difference2[22]$_DFF_P_ on clknet_leaf_20_u_solver.lane_stage2_clk: setup -0.130 ns, 2 buffers, paths out 4.101 ns, hold 0.880 ns
    u_solver.g_unit[1].n_difference2[21]$_DFF_P_ on clknet_leaf_20_u_solver.lane_stage2_clk: setup -0.043 ns, 2 buffers, paths out 4.111 ns, hold 0.928 ns

Eight buffers on three leaf nets, no delay cell, 11 nets rerouted with no
violation left. ``signoff run ... --only parasitics,slack,clocks,electrical,corners``
on the finished database: all five passed, setup +0.064 ns, hold +0.042 ns.
This database is the base: route stage of 5c5c131 to 2525fa4 (round 1 with
ba81bc5's rules), two routed repair rounds, then the setup-skew stage of
6a3d680.

.. image:: partner_choice_layout.png
   :alt: routed base with the partner choice with L, after the setup-skew stage

The picture is the base's finished database (``make -f flow/flow.mk picture
PICTURE_STAGE=6_final``).

Own checks on the base (``make -f flow/flow.mk -k check-final clock-tree
power-sources gate-sims``):

* floorplan check: open, 0 misses and one pending item, the utilization of
  58.05% in the frozen outline (``signoff/pending``);
* clock tree: fails, clk skew 0.718 ns against 0.5 ns (insertion 2.612 to
  3.330 ns on the flow's extraction); every macro is within 0.149 ns of its
  capture flops. The latest flops are the spare flops and register file leaves
  behind the routed repair's clock slope buffers, and the whole gated branches
  of ``u_depth.g_side`` and ``u_line_mem1``'s capture flops, which no net
  within reach can take; the routed repair moves flops only;
* power sources: the committed feed points match the routed grid;
* scan shift: 9 chains (906 to 908 flops on ``clk``, 86 on ``pclk``) shift
  pattern and inverse, 0 chains failed; four-state reset: pass.

The ECO revision
----------------

``make eco-copy eco-synth eco-layout`` on the base: ``flow/eco_nets.py``
found the merged register and matched all 14,752 register pins of the patched
netlist; ``flow/eco.tcl`` added 128 cells, removed 20 and moved none, and
rerouted 231 nets with no antenna violation left. The run's last step, the
check of the edited netlist, ran with the recipe of a90974f and failed at two
endpoints (``ctrl_left_bias`` taken as merged, as above); run again as
4802d7d's ``flow/flow.mk`` has it, with ``--new``::

    register u_solver.g_unit[2].n_difference2[0]$_DFF_P_ of the patched netlist is merged into u_solver.g_unit[2].n_sum2[0]$_DFF_P_ of the base
    registers: base 7472, patched 7408, new ['u_regs.ctrl_left_bias$_DFF_PN0_', 'u_regs.frm_left_bias$_DFF_PN0_']
    endpoints: 14869, changed 95
    all 14869 endpoints equal on 4096 vectors of seed 1001
    PASS: .../eco/6_final.v equals the patched netlist at every endpoint

Sign-off of the base
--------------------

``signoff run signoff/mpi_engine.toml --record -j 8`` on the base:
SIGNOFF OPEN, 27 passed, size open (``signoff/pending``); lock, frozen,
rebuilt, levels, faults and record not applicable (the clone has no locked set
beside it; the run recorded its figures). Figures:

=====================  ==============================================================
Check                  Figure
=====================  ==============================================================
setup, func, slow      +0.064 ns, ``u_solver.branch_candidate[44]`` to ``raw_dot_pair[14]``
hold, func, fast       +0.059 ns, ``u_resolved.write_word[5]`` to ``u_resolved_mem1`` ``A_DIN[5]``
hold, both modes       +0.042 ns
clock slew, typ        96.6 ps at ``u_regs.frm_threshold[7]`` (limit 150 ps)
port skew              0.069 ns on clk, slow (limit 0.5 ns)
electrical             19 of 19, worst capacitance 294.4 fF (limit 300)
size                   1.0658e+05 logic cells (at most 93,000): open
power                  106.57 mW
IR drop                0.127% on VDD (1.52 mV), 0.112% on VSS (limit 1%)
drc, lvs, rtl          pass (3,147 s, 939 s, 1,782 s)
=====================  ==============================================================

``make -f flow/flow.mk views`` on it passed: 191 pins and 296 arcs a corner,
``clk`` to ``out_valid`` 3.215, 2.038 and 1.406 ns at the slow, typical and
fast corners.

Sign-off of the ECO revision
----------------------------

``signoff run signoff/mpi_engine_eco.toml --record -j 8`` from the patched
copy: slack fails. Setup is -1.051 ns at the slow corner, 58 of 15,132
endpoints, 34.19 ns in all, every one in the decision cycle, the worst from
``u_solver.kept_right17`` to ``sol_data[48]``. The changed test (ten of its
cells on that path, 2.2 ns with the select) sits on a path that the base left
with +1.096 ns (sign-off's extraction of the base), not the 3 ns reserve
that the plan keeps for the change. Three base drivers on it are weak for
their wires: a chain of three ``sg13g2_buf_1`` after ``kept_right17`` (about
1.45 ns, 35 to 71 fF each), ``_308210_`` (``sg13g2_nor2_1``, 105 fF, 1.10 ns)
and ``_308232_`` (``sg13g2_inv_1``, 184 fF, 1.56 ns). The routed repair
mends weak drivers of long wires only on paths under 0.05 ns of setup, and
the tree stage's repair works to a 0.34 ns margin, so neither touched them.
The remedy is in the base: hold the decision cycle to its reserve in the tree
stage's repair (a path group for the decision endpoints with 3 ns of margin)
and lay out base and ECO revision again. The run ended SIGNOFF FAIL: 27
passed, slack failed, size open; lock, rebuilt, levels, faults and record not
applicable. Every other check passed, among them frozen 8 of 8, clocks 16 of
16, electrical 19 of 19, gatesim, lvs, rtl and drc (3,206 s); hold +0.041 ns,
power 106.62 mW. Its recorded figures stay in the copy: ``runs/signoff.csv``
keeps release 1.1's figures for the ECO revision. ``make -f flow/flow.mk
eco-views`` passed (``out_valid`` 3.213, 2.036 and 1.404 ns at the slow,
typical and fast corners).

Own checks of the ECO revision (``make -f flow/flow.mk -k frozen-base
eco-floorplan eco-clock-tree eco-gate-sims``): frozen base passes (6 macros
and 2 supply nets, 65,604 special shapes, match the base); floorplan open on
the pending utilization; clock tree fails on clk skew 0.717 ns as on the
base; scan shift and four-state pass.
