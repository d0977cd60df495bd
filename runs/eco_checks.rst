Dominance rule change: the edit's own checks
============================================

Two checks were added around ``make eco`` for the second revision. Both ran on
the release database of the fifth pass and on its ECO (the database that
``make eco`` of 8c30ee9 wrote), and each was seen to fail on a bad input.

Edit against the patched synthesis
----------------------------------

``flow/eco_cones.py --check`` reads the routed base netlist, the patched RTL's
synthesized netlist and the edited netlist. It pairs the registers of the two
syntheses by name, simulates both with random values on every register,
macro output and input (scan inputs held at 0), and takes an endpoint as
changed where its values differ or where its cone reads a register that only
the patched netlist has. Buses get special words on a quarter of the vectors
(zero, all ones, one bit, small magnitudes), because with uniform words a
test of a > 0 looks the same as one of a >= 0. The edited netlist must then
equal the patched one at every endpoint on 4,096 vectors of another seed, and
at the changed endpoints on 524,288 more vectors of their cones alone.

Lane 1's two outcome registers differ from the base on about one vector in
3,600, which the 4,096 vectors of the first pass did not show, so they were
found by the new register that their cones read.

=============================================  ======================  ==============
Changed endpoint                               Found by                Vectors where
                                                                       the base
                                                                       differs
=============================================  ======================  ==============
``u_regs.core_rdata[2]`` D                     values differ           8,689
``u_regs.ctrl_left_bias`` D, RESET_B           new register            new
``u_regs.frm_left_bias`` D, RESET_B            new register            new
``u_solver.left_left_wins`` D                  reads a new register    147
``u_solver.left_partner_wins`` D               reads a new register    147
``u_solver.partner_left_wins`` D               values differ           124
``u_solver.partner_partner_wins`` D            values differ           124
``u_solver.raw_left_wins`` D                   values differ           117
``u_solver.raw_partner_wins`` D                values differ           117
=============================================  ======================  ==============

On the ECO of the release database::

    all 12583 endpoints equal on 4096 vectors of seed 1001
    changed endpoints equal on 524288 vectors; vectors where the base differs:
    PASS: .../eco/6_final.v equals the patched netlist at every endpoint

Given the unedited base as the edited netlist, it fails (23 s)::

    FAIL: .../base/6_final.v differs from the patched netlist at 7 endpoints

A copy of the changed cones
---------------------------

The same script with ``--cone-size`` copies each changed endpoint's cone from
the patched synthesis, cut wherever a base net (or its inverse) carries the
same function on the random vectors, and checks the result as above. On the
release database the copy is right but takes 660 cells: 230 for lane 0's
outcome bits, 232 for lane 1's and 68 for the read-back bit. ABC decomposes
the outcome logic differently in the two syntheses, so few of the patched
netlist's inner nets exist in the base. That is over the 150 cells that the
change may add, so ``make eco`` keeps its splice at the pins where the old
sign test enters the outcome logic (``flow/eco_nets.py``, 123 cells with the
two flops and the read-back bit), and ``--check`` above judges the result
whatever form the search found.

SRAM placement and supply wiring
--------------------------------

Sign-off's frozen check holds pins, outline, the clock tree and TopMetal1, but
not the SRAM places or the Metal1 rails and Metal5 straps. ``make -f
flow/flow.mk frozen-base`` (``scripts/check_frozen.py``) compares the six
macros' master, place, orientation and status, and every special wire of
``VDD`` and ``VSS`` on all layers, with the base. On the ECO of the release
database (6 s)::

    PASS: 6 macros and 2 supply nets (66139 special shapes) match the base

On a copy with ``u_line_mem0`` moved by 10 um (``tests/faults/move_macro.py``)::

    u_line_store.u_line_mem0.u_macro  (10.08, 1199.70) R0 FIRM  (20.08, 1199.70) R0 FIRM  location changed
    FAIL: ECO differs from the base in u_line_store.u_line_mem0.u_macro

On a copy with one Metal5 strap of ``VDD`` deleted (a one-off script, not
kept)::

    VDD - Metal5 (1989.860, 1139.360) (2765.820, 1143.360) STRIPE - ROUTED
    FAIL: ECO differs from the base in VDD

Not covered: the check does not compare the supply nets' connections to cell
pins, since the ECO's new cells join the rails through the global connection.
