Release 1.1 build: the base with full scan, spares, decap and the wider gap
===========================================================================

This record covers the first builds of the base with every change of release
1.1 in it: the read bypass and the capture flops in the chains, the spare
cells, no Metal5 straps over the channel, the decap cells and the routed
repair with macro clocks and the hold margin. Each build ran ``make gds`` from
the same checkout at 8 threads, and each stage ran again where its inputs
changed (``build/stamps``).

Global routing overflowed three times
-------------------------------------

The first build (at fbb935d, with the decap and strap changes, the read
bypass and the spare cells) reached global routing with overflow on 846 edges, where release 1.0
had none, and the flow's timing read -2.533 ns::

    Metal2   ...  0 /  2 / 162
    Metal3   ...  2 /  0 / 222
    Metal4   ...  0 /  1 / 439
    Total         5 /  3 / 846
    worst slack max -2.533

The worst paths ran from ``scan_mode`` to the bypass muxes of the resolved
stack. The flow's constraints free ``scan_en`` and ``scan_mode`` so that
repair sees the shift paths, and give them an input budget of the functional
period. Sign-off holds both at a constant in each of its modes, so these paths
are the flow's own. Without them the functional worst slack at global routing
was -0.538 ns, close to release 1.0's -0.506 ns. Detailed routing was stopped.

The overflow sat over ``u_resolved_mem1`` and in the gap above it. The
congestion report named the bypass muxes' write-data nets on 301 of its
entries. Their pins in the gap were on the same nets as loads under the lower
macro, so their only route in metal ran round the macro's west end through a
gap that was already full. Two faults had put them there. The mouth
buffering of ``flow/gap.tcl`` gave ``get_pins`` all load names of a net as one
list, and every bracketed name then matched nothing (RSZ-3015 and STA-0363 in
a replay on the placed database), so no capture pin got its mouth buffer.
``repair_design`` had also grouped gap pins with loads under the lower macro
after the mouth buffering ran. A second build ran the mouth buffering again after ``repair_design``
(``POST_RESIZE_TCL``) and left the spare grid out of the gap, but still with
the lookup fault, and overflowed on 1,028 edges (-2.699 ns). With each pin
now looked up on its own, and a failure on a name that cannot be found, the
third build (a7ac96b) put every gap pin behind its mouth buffer (57 more
after repair) and overflowed on 1,231 edges, with the flow's worst slack at
-0.994 ns. Now the gap itself was full: its wiring came to 37.5 mm against
15.5 mm in release 1.0's tree-stage database, with 285 nets inside it against
119, because each capture flop now also has its mux, ``scan_mode``,
``scan_en`` and a chain link, and the rest had to cross the lower macro. The lower macro therefore moved 30 um south, for a gap of
80 um (2ddbd4d).

The fourth build routed globally with no overflow::

    Metal2   378025  190240  50.32%   0 /  0 /  0
    Metal3   622090  258939  41.62%   0 /  0 /  0
    Metal4   646705   74858  11.58%   0 /  0 /  0
    Metal5   791208   61500   7.77%   0 /  0 /  0
    worst slack max -0.650

Its worst paths at global routing are functional ones of the depth unit's
arctangent (``u_depth.theta[10]``, -0.650 ns) and the solver's lanes
(-0.642 ns). Seven of the 151 failing endpoints start at ``scan_en`` or
``scan_mode``. Decap insertion after global routing placed 2 nF::

    [INFO FLW-0850] Decap: 64466 cells, 2.000 nF, by fifth of the core from west to east: 8989 12119 13998 16462 12898

Detailed routing and the first routed repair round
--------------------------------------------------

Detailed routing of the fourth build ended with no violation after its
antenna repair (166 antenna violations found after the first pass). Sign-off's
extraction of that finished database (the routed repair's first round) read,
with the flow's SDC at every corner::

    worst slack max -0.862
    worst slack min -0.282
    Hold endpoints under the repair target on sign-off's parasitics: 286
    repair hold=215 electrical=31 clock_slew=19 macro_clock=1

The setup figure there is the flow's own view, whose worst paths start at
``scan_en`` and ``scan_mode``. The functional constraints on the same slow
extraction, in an own OpenROAD session, read -0.061 ns on two endpoints (TNS
-0.112 ns): ``u_solver.g_lane[1].ll_less_lp1[12]`` from ``res_self[12]`` and
``u_solver.lane0_dot_a[11]`` from ``a12[16]``. Both run through
``sg13g2_o21ai_1`` cells driving long wires with slews near 1.1 ns, which the
round's electrical repair works on. Macro clocks against their capture flops
on the same extraction::

    u_line_store.u_line_mem0.u_macro A_CLK 2.843 ns, capture flops 2.713 to 2.727 ns
    u_line_store.u_line_mem1.u_macro A_CLK 2.843 ns, capture flops 2.723 to 2.734 ns
    u_line_store.u_line_mem2.u_macro A_CLK 2.869 ns, capture flops 2.799 to 2.812 ns
    u_line_store.u_line_mem3.u_macro A_CLK 2.955 ns, capture flops 2.704 to 2.717 ns
    u_solver.u_resolved.u_resolved_mem0.u_macro A_CLK 2.647 ns, capture flops 2.741 to 2.755 ns
    u_solver.u_resolved.u_resolved_mem1.u_macro A_CLK 2.805 ns, capture flops 2.728 to 2.741 ns

The round joined ``u_line_mem3`` again (0.251 ns off, 2.724 ns against
2.719 to 2.732 ns on the estimate), repaired hold, slew and the clock slope,
and rerouted. Its reroute needed three antenna repairs, each with another
detailed routing pass of about ten minutes.

Sign-off's extraction after the first round (second round's report) read
hold at -0.085 ns in the flow's view with 28 endpoints under the 0.06 ns
target, but the rejoined macro clock had not converged::

    u_line_store.u_line_mem2.u_macro A_CLK 3.046 ns, capture flops 2.816 to 2.829 ns
    u_line_store.u_line_mem3.u_macro A_CLK 3.121 ns, capture flops 2.707 to 2.720 ns

``u_line_mem3``'s new chain of five ``sg13g2_buf_4`` read 2.724 ns on the
estimate and 3.121 ns routed, 0.40 ns later. Sign-off's slow extraction of
that chain, in an own OpenROAD session, gave its buffers 0.161, 0.165, 0.140,
0.183 and 0.218 ns, with up to 0.083 pF between two of them: the buffers had
been put at the macro's pin, inside its halo, and legalisation spread them
along the macro's edge. The clock slope buffer that the round put near
``u_line_mem2``'s pin (an ``sg13g2_buf_8`` shared with one more sink, 0.178 ns
and 0.068 ns of wire ahead of it) moved that macro 0.23 ns late. A second
round started on the same rules and joined ``u_line_mem2`` again through one
buffer behind that shared buffer's input (3.196 ns on the estimate against
2.822 ns); it was stopped.

Routed repair rounds two to four
--------------------------------

Three changes to the routed repair (2db3433, fb24f1b) came from these
readings:

- The macro clock rejoin puts all of its buffers at the tap, so that the tap
  net gains only a stub and the last buffer drives the wire to the macro, and
  adds them one at a time, each measured on the estimate, until one more
  would leave ``A_CLK`` further from its target. Each buffer past the first
  and each micron from the pin count against a tap. A macro whose ``A_CLK``
  is over the clock slew limit is joined again this way instead of getting a
  slope buffer shared with other sinks.
- Setup on sign-off's parasitics (``flow/long_wires.tcl``): every path from a
  register to a register under 0.05 ns has the weak driver of each long wire
  on it mended before any other change, an ``sg13g2_buf_1`` or ``_2`` made an
  ``sg13g2_buf_4`` and any other cell given an ``sg13g2_buf_4`` (``_8`` over
  0.15 pF) at its output. A round with such a path under zero is not clean.
- A cell output over the capacitance or slew limit gets a buffer at its
  output that takes the whole net. ``repair_design`` judged the changed nets
  on the placement estimate, read ``u_resolved``'s ``write_word[46]`` to
  ``[51]`` (0.30 to 0.32 pF on sign-off's extraction, limit 0.30 pF) as met
  and left them, so no round could end clean.

The second round (first change and setup, on the extraction of the first
round's database) joined both macros again::

    u_line_mem2 A_CLK from clknet_eco37736 onto clknet_leaf_15_clk at its capture gate's CLK
      (2.144 ns there, 4 buffers planned, 5 placed, arrivals 2.329 2.458 2.586 2.714 2.842
      on the estimate, aiming at 2.822 ns)
    u_line_mem3 A_CLK from delaynet_51_clk onto clknet_3_2_1_clk_regs at clkbuf_join37099/A
      (2.534 ns there, 1 buffer, 2.679 ns on the estimate, aiming at 2.714 ns)

and mended seven weak drivers on the five setup paths under 0.05 ns, among
them ``_188807_`` (``sg13g2_o21ai_1``, 1.095 ns slew into 0.072 pF) and
``fanout36940`` (``sg13g2_buf_1`` into 0.077 pF, now an ``sg13g2_buf_4``).
Sign-off's extraction of its database (the third round's report) read:

=====================  ================  ==========================
Macro                  ``A_CLK`` (ns)    Capture flops (ns)
=====================  ================  ==========================
``u_line_mem0``        2.851             2.716 to 2.738
``u_line_mem1``        2.852             2.734 to 2.745
``u_line_mem2``        2.871             2.813 to 2.825
``u_line_mem3``        2.681             2.695 to 2.708
``u_resolved_mem0``    2.649             2.743 to 2.757
``u_resolved_mem1``    2.816             2.740 to 2.754
=====================  ================  ==========================

Every macro is now within 0.11 ns of its capture flops (``u_resolved_mem0``
0.108 ns early, never rejoined), against 0.15 ns for a rejoin and the
specification's 0.3 ns. No register-to-register path was under zero (the
flow's own view still reads -0.914 ns on ``scan_en`` and ``scan_mode``
paths), and two hold endpoints were under 0.06 ns::

    repair hold=2 setup=0 electrical=5 clock_slew=0 macro_clock=0

The third round's script was edited while it ran (the third change).
OpenROAD reads a script as it runs it, so the round wrote its database and
then stopped on a parse error; that database was finished with the flow's own
``do-5_route.sdc do-finish`` and the fourth round started from it. The fourth
round's report read the same macro figures and setup, one hold endpoint
under 0.05 ns (``u_bridge.br_addr[6]``'s scan data input, 0.049 ns, with
0.399 ns of setup, which the rule of 0.5 ns of setup for a delay cell had
left alone in two rounds) and the five capacitance misses, which it mended
with an ``sg13g2_buf_8`` each. That endpoint now gets an ``sg13g2_buf_1``
while it keeps 0.25 ns of setup (774499a).

Sign-off on the fourth round's database
---------------------------------------

``signoff run --only parasitics,slack,electrical,clocks`` on the database
that the fourth round wrote (``build/signoff/probe_r4``, not a record run):

===================================  ===========  =================================================
Item                                 Figure       Path or pin
===================================  ===========  =================================================
setup, func, slow                    +0.097 ns    ``u_solver.pz_or13[21]`` to ``g_lane[1].pp_less_lp1[11]``
hold, func, fast                     +0.060 ns    ``u_solver.zz10[27]`` to ``zz12[27]``
hold, shift, fast                    +0.049 ns    ``scan_in[8]`` to ``u_bridge.br_addr[6]`` SCD
hold, func and shift, slow           +0.165 ns    ``u_window.left[48]`` to ``u_line_store.pixel_row[23]`` SCD
clock slew, typ                      90.4 ps      ``u_stream.slot_d1[0]`` (limit 150 ps)
clk port skew, func, slow            0.088 ns     (limit 0.5 ns)
electrical                           19 of 19     passed
===================================  ===========  =================================================

All 39 slack items passed. The one endpoint under 50 ps is the one the fifth
round took up. An earlier run on the second round's database
(``--only grid,power,ir,structure,placement``, ``build/signoff/probe_r2``)
passed all five checks, with 87.68 mW (86.58 mW in release 1.0) and, after
the removal of the channel straps, a static drop of 0.157% on VDD (1.88 mV)
and 0.106% on VSS (1.27 mV), against 0.104% and 0.124% in release 1.0's
sign-off with the straps (limit 3%); ``--only equiv,rtl,crossings`` on the same netlist passed equiv and
crossings (485 of 20,450 compare points rest on random cycles).

The own clock-tree check (``make -f flow/flow.mk clock-tree``) on the fourth
round's database fails on skew::

    clk    6158 flops  insertion min 2.393 mean 2.621 max 2.974 ns  skew 0.580 ns
    u_line_store.u_line_mem2.u_macro   clock 2.796 ns,  52 capture flops from -0.056 to -0.045 ns
    u_line_store.u_line_mem3.u_macro   clock 2.634 ns,  52 capture flops from -0.011 to +0.001 ns
    u_solver.u_resolved.u_resolved_mem0.u_macro clock 2.572 ns,  53 capture flops from +0.093 to +0.106 ns
    MISS clk skew 0.580 ns over 0.500 ns

Every macro is within 0.11 ns of its capture flops, so the finding of release
1.0 is mended on this base; the skew miss is new. Its two latest flops are
the first round's doing: ``u_line_mem2``'s ``read_strobe`` (2.974 ns) sits
alone behind the ``sg13g2_buf_8`` that the slope repair had shared with the
macro's clock pin, and ``u_solver.valid[5]`` (2.891 ns) behind a
``max_length`` buffer that ``repair_design`` put 336 um from it on a clock
net. Without them the latest flop is at 2.838 ns, a skew of 0.445 ns. A slow
clock pin now moves first, with no new stage, to a clock net of its own root
within 60 um that arrives within 0.08 ns of it, and clock nets are left out
of ``repair_design`` (9c694aa). Tried on this database with the limit lowered
to 0.11 ns to find pins, eight pins moved (for example ``u_regs.frm_edge_amp[2]``
from 2.654 to 2.607 ns on the estimate) and five groups were left to buffers.
A group of one or two sinks, which would sit alone behind a new buffer, first
tries a wider move (150 um, 0.15 ns), with a macro's own last clock net among
the candidates (4faac7f). Tried after the first round's macro rejoin on the
detailed-routed database with sign-off's extraction, ``u_line_mem2``'s
``read_strobe`` (2.859 ns) moved onto the macro's last clock net, at
2.825 ns and 0.051 ns of slew on the estimate, where 9c694aa alone had put it
behind a lone ``sg13g2_buf_8``.

Rebuilt from the same commits in a clean clone with an empty build folder
(``make signoff`` at 2db3433, then fb24f1b and 774499a pulled in before the
routed repair began), the tree stage's database and the detailed-routed one
(``4_cts.odb``, ``5_3_fillcell.odb``) came out bit for bit equal to the fourth
build's (same SHA-256), and the first round's report read the same figures.
That build was stopped in its first round for the rules of 4faac7f, and the
routed repair started again from the fourth build's detailed-routed database.

The ECO revision on the fifth round's database
----------------------------------------------

``make -f flow/flow.mk eco`` with ``WORK_HOME`` and ``ECO_WORK_HOME`` in
scratch folders under ``/var/cache`` (a copy of the fifth round's finished
database and of the patched synthesis), with ``flow/eco.tcl``,
``flow/eco_nets.py`` and ``flow/eco_cones.py`` as committed, as a trial of the
ECO on a release 1.1 base before the final one::

    Cells added: 124, removed: 20, moved: 0
    Nets to reroute: 237, wires removed: 113
    PASS: .../eco/6_final.v equals the patched netlist at every endpoint

``frozen-base`` then passed (6 macros and 2 supply nets, 65,604 special
shapes, match the base) and ``eco-floorplan`` passed with the two new flops
in chain 6 (767 flops) and the 330 spares checked. It took 67 minutes on four
threads beside another run. That base is not the release one (its routed
repair ran with the older rules), so these figures are a trial, not the
revision's.

The routed repair again from the detailed-routed database
---------------------------------------------------------

With the rules of 4faac7f, the routed repair ran again from the fourth build's
detailed-routed database (``5_3_fillcell.odb``, finished again with the flow's
``do-5_route.sdc do-finish``). Each round's report, on sign-off's extraction
of the round before:

=====  ====  =====  ==========  ==========  =====  ==============================
Round  Hold  Setup  Electrical  Clock slew  Macro  Rules
=====  ====  =====  ==========  ==========  =====  ==============================
1      215   2      31          19          2      4faac7f
2      1     0      0           1           0      4faac7f
3      0     0      0           8           0      4faac7f
4      0     0      0           4           0      7a7025d (limit 0.17 ns)
=====  ====  =====  ==========  ==========  =====  ==============================

(Hold: register or macro pins under 0.05 ns; setup: register paths under
zero.) The first round joined ``u_line_mem2`` through five buffers at its
capture gate's tap and ``u_line_mem3`` through one, and moved ``u_line_mem2``'s
``read_strobe`` onto that macro's last clock net. From the second round's report on,
every macro was within 0.11 ns of its capture flops (``u_line_mem3`` 2.716 ns
against 2.714 to 2.727 ns), and from the third no hold or setup endpoint was
left. What kept
the rounds from ending clean were the register file's ``frame_clk`` flops at
0.150 to 0.162 ns of slow slew (0.117 to 0.122 ns at the typical corner,
where sign-off judges 150 ps), which moved between sibling leaves in every
round. Two changes came from that: the slow-corner limit is 0.17 ns, from the
measured ratio of typical to slow clock slew (0.55 to 0.79 over every clock
pin above 0.08 ns, 7a7025d), and a net takes at most one moved pin a round and
none while its slowest sink is over 0.8 of the limit (14f7afb, tried on the
second round's database only). The loop was stopped after the fourth round,
whose database is not judged by a fifth; its report still found four
``frame_clk`` pins over 0.17 ns.

The own clock-tree check on that database::

    clk    6158 flops  insertion min 2.393 mean 2.622 max 2.900 ns  skew 0.507 ns
    pclk     86 flops  insertion min 0.644 mean 0.651 max 0.657 ns  skew 0.013 ns
    u_line_store.u_line_mem2.u_macro   clock 2.796 ns,  52 capture flops from -0.052 to -0.039 ns
    u_line_store.u_line_mem3.u_macro   clock 2.666 ns,  52 capture flops from -0.027 to -0.014 ns
    u_solver.u_resolved.u_resolved_mem0.u_macro clock 2.568 ns,  53 capture flops from +0.094 to +0.106 ns
    MISS clk skew 0.507 ns over 0.500 ns

Every macro is within 0.106 ns of its capture flops (0.3 ns allowed), so the
clock-tree finding of release 1.0 is mended on this base, but the skew misses
by 7 ps. The latest flop, ``u_solver.valid[5]`` (2.900 ns), hangs alone on
``net37089`` behind ``max_length37090``, an ``sg13g2_buf_16`` 336 um away that
is already in the tree stage's database (``4_cts.odb``), so the tree stage's
repair put it there, not the routed repair. The next latest flop is at
2.831 ns, a skew of 0.438 ns without it.

Spare map: ``runs/spare_map.png`` and ``runs/spare_map.txt``, on this
database. Its layout picture was replaced by that of the build from an empty
folder (below). The
floorplan check on it (``make -f flow/flow.mk check-final``) passed: 314 of
314 capture flops in the chains, 330 spares in 22 clusters checked.

Sign-off of that database
-------------------------

``signoff run signoff/mpi_engine.toml --release`` on it (02:03 to 02:23 on
this machine, beside no other run): SIGNOFF FAIL, 29 passed, failed only
``record``, because ``runs/signoff.csv`` still holds release 1.0's figures
(timed endpoints 26,574 against 25,938, wire length 4.298 against 4.084 m,
excepted endpoints 1,681 against 1,677). No ``--record`` run of release 1.1
has been made. Every other check passed:

=====================  ==============================================================
Check                  Figure
=====================  ==============================================================
setup, func, slow      +0.097 ns, ``u_solver.pz_or13[21]`` to ``g_lane[1].pp_less_lp1[11]``
hold, fast             +0.060 ns (func and shift), ``in_data_q[23]`` to ``u_line_mem0`` ``A_DIN[23]``
hold, slow             +0.165 ns
clock slew, typ        130.7 ps at ``u_regs.frm_edge_amp[2]`` (limit 150 ps)
electrical             all corners and modes, worst capacitance 293.9 fF (limit 300)
size                   91,600 logic cells (at most 93,000), the 330 spares not counted
equiv                  6,200 of 6,200 registers, 1,704 macro inputs, 63 outputs
gatesim                22 of 22 on the synthesised and the final netlist
power                  87.65 mW
IR drop                0.169% on VDD (2.03 mV), 0.106% on VSS (limit 3%)
drc                    passed with the decap and spare cells, 989 s (release bars)
lvs                    passed, 270,970 instances, 111,049 nets, 191 ports
=====================  ==============================================================

The build from an empty folder
------------------------------

The base was built again in a clone with an empty build folder, stage by
stage: ``make cts`` at e11765a (the limits with the 1% IR bar), then ``make
gds`` at 0f4fbbe, whose routed repair adds the clock skew rule. Global routing
had no overflow (5.80 m of global-route wire) and detailed routing ended with
no violation after 1 h 13 min. The ECO bench patch (8ac172d) came in before
the ECO revision, and the wider skew target of 4c91188 between the first and
second routed repair rounds, because the first round's rule, a sink within
0.1 ns of the clock's median, found no net for ``u_solver.valid[5]`` (2.935 ns
against a median of 2.660 ns), while nets of its root 28 and 35 um away
arrive at 2.819 and 2.802 ns. So this database is not exactly what a clean
run at 4c91188 would give, whose first round moves that flop at once.

Each round's report, on sign-off's extraction of the round before:

=====  ====  =====  ==========  ==========  ==========  =====  ==========
Round  Hold  Setup  Electrical  Clock slew  clk skew    Macro  Rules
=====  ====  =====  ==========  ==========  ==========  =====  ==========
1      215   2      31          8           0.483 ns    2      0f4fbbe
2      2     0      0           0           0.488 ns    0      4c91188
3      0     0      0           0           0.443 ns    0      4c91188
=====  ====  =====  ==========  ==========  ==========  =====  ==========

(Skew: the spread of the clk flops' slow arrivals; a flop more than 0.45 ns
after the earliest is an item.) The first round joined ``u_line_mem2`` through
five buffers at its capture gate's tap and ``u_line_mem3`` through one, and put
two ``sg13g2_buf_8`` on the register file's ``frame_clk`` leaf. The second
moved three late flops onto nets of their root nearer the median::

    Clock skew: u_solver.valid[5]$_DFF_PN0_/CLK (2.947 ns) moved from net37089 onto clknet_5_14_0_clk_regs, whose sink u_solver.valid\[6\]$_DFF_PN0_ arrives at 2.814 ns; 2.782 ns on the estimate

and the third found nothing to repair, so the routed repair ended clean for
the first time, after three rounds of about 55 minutes each.

The own clock-tree check on the finished database::

    clk    6158 flops  insertion min 2.392 mean 2.622 max 2.819 ns  skew 0.427 ns
    pclk     86 flops  insertion min 0.644 mean 0.651 max 0.657 ns  skew 0.014 ns
    u_line_store.u_line_mem0.u_macro         clock 2.763 ns,  52 capture flops from -0.114 to -0.100 ns
    u_solver.u_resolved.u_resolved_mem0.u_macro clock 2.569 ns,  53 capture flops from +0.091 to +0.106 ns
    check_clock_tree: PASS, 0 misses

``check-final``, ``power-sources`` and ``gate-sims`` passed on it (nine
chains of 764 or 765 flops and 86 on ``pclk``, scan shift 118 s, four-state
15 s). Layout picture: ``runs/release_1_1_routed.png`` (``make -f
flow/flow.mk picture PICTURE_STAGE=6_final``).

``signoff run signoff/mpi_engine.toml --release`` on it: SIGNOFF FAIL, 28
passed, only ``record`` failed (release 1.0's figures), and ``lock`` was not
applicable, since the clone has no locked set beside it:

=====================  ==============================================================
Check                  Figure
=====================  ==============================================================
setup, func, slow      +0.095 ns, ``u_solver.pz_or13[21]`` to ``g_lane[1].pp_less_lp1[11]``
hold, fast             +0.060 ns, ``u_resolved.next_address[6]`` to ``u_resolved_mem1`` ``A_ADDR[6]``
hold, slow             +0.165 ns
clock slew, typ        123.0 ps at ``u_regs.frm_edge_amp[10]`` (limit 150 ps)
clk skew (clocks)      0.422 ns; port skew 0.088 ns (limit 0.5 ns)
electrical             19 of 19, worst capacitance 292.2 fF (limit 300)
size                   91,600 logic cells (at most 93,000)
power                  87.66 mW
IR drop                0.169% on VDD (2.03 mV), 0.106% on VSS (limit 1%)
drc, lvs               3 of 3 (951 s, release bars), 10 of 10
=====================  ==============================================================

A ``signoff run --record --only
bench,size,placement,routing,parasitics,corners,slack,constrained,exceptions,power``
on the same database then wrote the base's 16 figures into
``runs/signoff.csv`` (timed endpoints 26,574, excepted 1,681, wire 4.298 m).

The ECO revision
----------------

``make eco-copy``, then ``make eco-synth eco-layout`` on that base (57
minutes on four threads)::

    Cells added: 124, removed: 20, moved: 0
    Nets to reroute: 237, wires removed: 113
    PASS: .../eco/6_final.v equals the patched netlist at every endpoint

``frozen-base`` (6 macros and 2 supply nets, 65,604 special shapes, match the
base), ``eco-floorplan`` (chain 6 of 767 flops), ``eco-clock-tree`` (clk skew
0.427 ns, 6,160 flops) and ``eco-gate-sims`` (scan shift 174 s, four-state
18 s) passed. A ``signoff run --record`` with the same ``--only`` list wrote
its 16 figures (setup +0.088 ns, 26,586 timed endpoints, excepted 1,689,
4.312 m of wire, 87.75 mW). A release run started beside it read the new
record before the record run had ended, so it does not count.

Sign-off after the record
-------------------------

With both revisions' figures in ``runs/signoff.csv`` and the clock-tree row
out of ``signoff/pending`` (29aac91), each revision ran ``signoff run
--release`` again from a checkout beside the locked set, on the same
databases, and ``make -f flow/flow.mk views eco-views`` built the hand-off
views (191 pins, 296 arcs a corner, ``out_valid`` 3.07, 1.94 and 1.33 ns
slow, typical and fast on both)::

    SIGNOFF PASS mpi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

    SIGNOFF PASS mpi_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

=====================  ==========================  ==========================
Figure                 Base                        ECO
=====================  ==========================  ==========================
Setup, slow corner     +0.095 ns                   +0.088 ns
Hold, fast corner      +0.060 ns                   +0.060 ns
Hold, slow corner      +0.165 ns                   +0.165 ns
Clock slew, typical    123.0 ps                    123.6 ps
Logic cells            91,600                      91,405 (patched synthesis)
Power                  87.66 mW                    87.75 mW
Static IR drop         0.169% (2.03 mV)            0.171% (2.05 mV)
drc, lvs, rtl          1,329 s, 1,183 s, 1,370 s   992 s, 921 s, 1,026 s
=====================  ==========================  ==========================

The ECO copy sits in the build folder, away from the locked set, so its
``lock`` check has nothing to compare, as in release 1.0.

Running both revisions' sign-off and the views side by side ran the machine
out of memory: the kernel ended the ECO run's sign-off (9.8 GB resident) in
its deck checks, and it ran again alone.

What was not run
----------------

The one clean ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
folder at a single commit. The build above was made stage by stage and took
two flow commits in between (8ac172d before the ECO revision, 4c91188 from the
second routed repair round), so a clean run at ``release-1.1`` would differ
from it in the first round's skew moves. Release 1.1 is not tagged.
