Dominance rule change on the routed second pass
================================================

``make eco`` applies the dominance rule change to the routed base as a script
(``flow/eco.tcl``). We rehearsed it on the second pass's routed database
(RTL at e2a947a) with the patch applied to that commit's RTL as the reference.
``eco/left_bias.patch`` applies to e2a947a's ``config_regs``, ``mpi_engine`` and
``unmix_solver`` in the same places (the solver hunks with offsets), and the
base netlist has the same register names as the current RTL would give
(``u_regs.ctrl_bypass``, ``u_solver.g_lane[N].n_difference2``, ``n_p2``).

How the change is made
----------------------

The changed outcome bit ``left_dominant`` is mapped on its own from
``eco/left_dominant.sv`` (Yosys ``synth``, ``abc -D 8695`` on the slow
Liberty), 59 cells a lane. ``flow/eco_nets.py`` simulates the base netlist
with random register values and finds the nets to replace by their function.
In each lane exactly one net carries ``n_difference2 > 0``, in its inverted
form (``_086548_`` and ``_091362_`` in this pass), and one net decodes the
control register's address (inverted, ``_085935_``). The script then:

* adds ``u_regs.ctrl_left_bias`` and ``u_regs.frm_left_bias`` as copies of
  ``ctrl_bypass`` and ``frm_bypass``, on the leaves ``clknet_1_0__leaf_u_regs.ctrl_clk``
  and ``clknet_1_0__leaf_u_regs.frame_ctrl_clk`` (one sink each before), and
  in the scan chain right ahead of their neighbours,
* ORs the bit into ``core_rdata[2]`` with two cells,
* moves the loads of each lane's old net to the new outcome bit and removes
  the old sign test (10 cells a lane),
* keeps every output within the fanout limit of 8. The flops' reset and scan
  enable move up to the input of their buffers, and three register nets get a
  buffer of their own,
* legalizes the new cells with every other cell locked, destroys the wires of
  the 244 touched nets and reroutes them incrementally.

==============================  ======
Figure                          Count
==============================  ======
Cells added                     125
Cells removed                   20
Cells moved                     0
Nets destroyed and rerouted     244
Router violations, last pass    0
==============================  ======

The 125 cells are 2 x 59 for the lanes, 2 flops, 2 read-back cells and 3
fanout buffers. The detailed route took 20 minutes on 4 threads and the
whole ``eco-layout`` target about 40 minutes, GDS included. Synthesis of the
patched copy took 5 minutes.

Sign-off
--------

From the patched copy, ``signoff run signoff/mpi_engine_eco.toml --only
frozen,goals,equiv,structure,routing,placement`` gave::

    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       8 of 8 items passed
    PASS  routing      6 of 6 items passed
    ERROR goals        2 of 5 items passed

The goals read ``cells_added`` 125 (at most 150) and ``cells_moved`` 0 (at
most 300). The three bench goals have no figure without the bench in the same
run. Sign-off counts 474 rerouted nets, against the 244 that the script
destroyed, because the detailed router also moved neighbours' wires. With
``--only rtl,slack,electrical,antenna`` rtl passes (7 of 7, 769 of 20,057
compare points in the depth unit on random cycles only), antenna passes, and
slack and electrical fail as below.

Timing against the base
-----------------------

Slack, slew and capacitance misses are the base's own (the resolved store's
detoured nets, run record "Second full pass"). Setup at the slow corner:

================================  ==========  ==========
Endpoint                          Base (ns)   ECO (ns)
================================  ==========  ==========
Worst (``above_pair[15]``)        -1.7789     -1.7785
Failing endpoints                 224         227
``partner_left_wins``             -0.238      -0.178
``raw_left_wins``                 -0.182      -0.121
Lane 1 ``n_p2[20]``               +0.003      -0.048
Lane 1 ``n_p2[21]``               +0.016      -0.029
Lane 1 ``n_difference2[23]``      +0.032      -0.026
``core_rdata[2]``                 not read    +2.679
================================  ==========  ==========

The three new failing endpoints are lane-1 products that were within 32 ps
before. Their paths are unchanged cells, so the loss comes from the rerouted
register nets beside them. Hold and the electrical misses are the base's.
The fanout items pass once the three buffers are in.

Not checked: the bench on the ECO's final netlist (gatesim), scan shift
through the lengthened chains, DRC and LVS of the new GDS.
