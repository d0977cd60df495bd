Integration notes for mpi_engine
================================

The engine is delivered as one hardened block: a routed layout with its GDS,
an abstract (LEF), timing views for the slow, typical and fast corners, the
final netlist, parasitics (SPEF) and the constraints by mode. This note lists
what the chip must provide around it. The ports, registers and their timing
are in the interface description (Interface of mpi_engine), and the
algorithm and reset behaviour in the specification (MPI correction and depth
engine).

Placement and pins
------------------

The block's outline is 2780.16 um by 1402.38 um (specification, section
Floorplan), and it is placed in R0 or MX only, so that the stream keeps entering from the west.
Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge.

=============================  ======  ===============================================
Pins                           Edge    Neighbor
=============================  ======  ===============================================
``in_*``                       west    sensor receiver
``out_*``                      east    depth post-filter
``apb_*``                      south   host bus, east of the south-west macros
``scan_*``, clocks, resets     south   tester and clock and reset generators
=============================  ======  ===============================================

The LEF of either revision has 189 signal pins: 55 on the west edge and 29 on
the east edge (Metal3), and 105 on the south edge (Metal2). No pin is on the
north edge, and the chip may route over the block only on TopMetal2. Metal1
to Metal5 and TopMetal1 belong to the block, and the LEF's obstructions cover
them over the whole outline.

Clocks and resets
-----------------

``clk`` (8.695 ns, 115 MHz) and ``pclk`` (20 ns) are asynchronous and enter
on the south edge. The block's own clock trees start at the ports, so the
chip delivers each clock with a transition of at most 0.2 ns and the
block's timing views carry the insertion delay. In shift mode both clocks
come from the tester at 40 ns.

``rst_n`` and ``presetn`` are asynchronous, active low, and each must stay
low for at least four ``pclk`` plus four ``clk`` periods (the specification,
section Resets). Both are synchronized inside the block, so the chip needs
no reset synchronizer of its own and can assert them at any time.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's port
registers and assumes a ``sg13g2_buf_2`` driver and a 10 fF load.

==========================  =============  =============================
Ports                       Clock          Budget left to the chip
==========================  =============  =============================
``in_*``                    ``clk``        input arrives by 3.9 ns
``out_*``                   ``clk``        output valid after 3.5 ns
``apb_*``                   ``pclk``       10 ns each way
``scan_*`` (shift mode)     both           a quarter of the 40 ns period
==========================  =============  =============================

The neighbors must use the same clock tree root as the block, or account for
the difference in their own budgets.

Power
-----

The block has one supply, ``VDD`` (1.2 V nominal, 1.08 V at the slow corner)
with ground ``VSS``. Its supply pins are the TopMetal1 straps of its grid:
2.2 um wide, running north to south across the whole core, ``VDD`` and
``VSS`` alternating so that each net repeats every 75.6 um. The SRAM macros
are fed from the same straps through a Metal5 grid over them.

The chip must cross these straps with TopMetal2 straps running east to west,
one pair (``VDD`` and ``VSS``) every 200 um, with a via stack (TopVia2) at
every crossing of equal nets. The block's static IR drop of at most 1% per
rail is analysed with the supply fed only at those crossings, so a coarser
TopMetal2 pitch is outside the block's analysis. The chip's own drop down to
TopMetal2 comes on top of the block's share.

The chip's budget for static drop is 3% of the supply per rail, from the pads
to the cells. We take at most 1% of it inside the block, from the TopMetal2
crossings to the cells, which leaves the chip 2% for its pads, rings and
TopMetal2 straps. The block's own drop at sign-off is well inside its share
(the README's table gives the figure of the release run).

Fill and density
----------------

The block's GDS holds filler cells in every free row site but no metal or
active fill, and sign-off's DRC of the block does not check density. The chip
must fill the block's area on every layer (Activ, GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2) to the kit's density rules and run the density check
on the whole chip.

Scan
----

Nine chains use muxed scan flops: ``scan_in[0]`` to ``scan_in[7]`` on
``clk`` and ``scan_in[8]`` on ``pclk``, each ending on the matching
``scan_out``. With ``scan_mode`` and ``scan_en`` at 1 the reset synchronizers
are bypassed and every clock gate is open. Chain lengths are reported by the
scan shift simulation of the final netlist (``make signoff``). In functional
use both test inputs must be tied to 0.

The read capture registers at the SRAMs are in the chains. With ``scan_mode``
at 1 they capture the word being written to the macro instead of its read
data, so the patterns need no model of the arrays. The arrays and their read
paths are not tested by scan (specification, section Scan test).

Delivered files
---------------

``make views`` writes the files of the base revision to
``build/flow/views/handoff/base``, and ``make eco-views`` those of the ECO
revision to ``build/eco/flow/views/handoff/eco``.

==========================================  ==============================================
File                                        Contents
==========================================  ==============================================
``mpi_engine.gds``                          layout
``mpi_engine.lef``                          abstract with the signal pins, the ``VDD``
                                            and ``VSS`` straps and obstructions on
                                            Metal1 to TopMetal1
``mpi_engine.v``                            final netlist, without fill cells
``mpi_engine_CORNER.lib``                   timing view at the corner
``mpi_engine_CORNER.spef``                  sign-off's extraction at the corner
``mpi_engine_MODE.sdc``                     constraints of the mode (``func`` or
                                            ``shift``) as sign-off reads them
==========================================  ==============================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` (the SRAMs' fast view is at -55 C). Each timing view is
written in a session of its own, from the functional constraints with
propagated clocks and sign-off's parasitics of that corner. The driving cell
of the inputs is left out, so that the chip's own drivers are not counted
twice. The arcs carry no derate, so the chip applies its own. The SDC files
source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``.

Revisions
---------

Two revisions are delivered. The ECO revision is the base's routed layout
with the dominance-rule change (the specification, section Dominance rule
change): ``CTRL.LEFT_BIAS`` (bit 2, reset 0) and its frame copy are two new
flops, and the outcome logic of both solver lanes and the read-back of bit 2
are changed in metal and new cells. The revisions share the outline, the
pins and their order, the SRAM placement, the clock tree and the power grid,
so their LEFs are the same and either can be placed in the same slot. Their
netlists, timing views and parasitics differ, and the chip must take all
views of one revision together.

==================================  ==========================  ==========================
Item                                Base                        ECO
==================================  ==========================  ==========================
``CTRL`` bit 2                      reads 0, writes ignored     ``LEFT_BIAS``, reset 0
Ties between L and P                P wins                      L wins
Cells against the base              none                        the README gives the counts
==================================  ==========================  ==========================

Both revisions carry 330 spare cells in 22 clusters across the core (the
specification, section Spare cells), so that a later change can be made in
metal only and keep the LEF. In the netlists and timing views they are cells
named ``spare_*`` with tied inputs and open outputs. Their 44 flops are sinks
of the ``clk`` tree and are in no scan chain.

What the views rest on
----------------------

The SRAMs are the kit's macros, so the block's views rest on their models in
three places. DRC and LVS see each SRAM as a black box: its pins are compared
and spacing to its metal is checked, but nothing inside it. Power and the
static IR drop use the SRAMs' Liberty power at the typical corner, which is
where sign-off computes power. The timing views use the SRAMs' own slow,
typical and fast Liberty, and the fast one is at -55 C while the standard
cells' is at -40 C.
