Dominance rule change: trial synthesis against the base
=======================================================

The changed rule (left wins ties, and with the new ``CTRL.LEFT_BIAS`` bit also
wins when n_L + (n_P >>> 3) >= n_P, with the bit's frame copy) is the patch
``eco/left_bias.patch``. The base revision ships without it. We synthesized
it against the base at commit d741ef0 (restructured solver) in two ways.

Whole engine
------------

``git apply eco/left_bias.patch`` in a scratch copy of d741ef0, then
``make -f flow/flow.mk synth`` with the flow's settings of that commit
(default multiplier mapping, ABC area script), beside trial 4's synthesis of
the unchanged commit.

==============================  ==========  ==========  ==========
Figure                          Base        Changed     Difference
==============================  ==========  ==========  ==========
Logic cells (no buffers)        90,684      91,114      +430
Flops                           5,260       5,262       +2
Clock gates                     57          57          0
==============================  ==========  ==========  ==========

The two added flops are ``ctrl_left_bias`` and ``frm_left_bias``, each behind
the existing clock gate of the control register or of its frame copy.

Changed logic alone
-------------------

Because ABC maps the whole flattened engine again, a resynthesis moves cells
far from the change. We also mapped the changed decision logic by itself
(Yosys ``synth`` and ``abc -D 8695`` on the slow Liberty), the old
``left_dominant = (n_L - n_P) > 0`` against the new sign test of
(n_L - n_P) + (n_P >>> 3) with the enable:

==============================  ==========
Decision logic                  Cells
==============================  ==========
Base                            9
Changed                         62
Difference                      +53
==============================  ==========

With the two flops and one read-data cell, the change adds about 56 cells
to the routed base, within the 150 that the change may add. The whole-engine
difference of 430 is mapping noise of a full resynthesis, which is why the
change is applied as a script on the routed database and not by
resynthesis. That reading has not been checked by a second synthesis of the
unchanged base.

Not yet measured: the decision cycle's slack with the change in place. The
restructured decision cycle had +0.40 ns in a wire-free estimate, well short
of the 3 ns reserve that the change needs (DR9), because P's threshold
comparison (a 34-bit compare after the select) now sits in that cycle.

Rebased on the outcome-bit decision (ed5d564)
---------------------------------------------

With each source ending in two outcome bits, the sign test of
(n_L - n_P) + (n_P >>> 3) moves out of the decision cycle into each lane's
third cycle, so it is built twice (one per lane). The same isolated mapping
gives 9 cells in the base against 62 with the change for each lane, +106 for
both, and about 109 with the two flops and the read-back bit. That is still
within 150. The decision cycle itself does not change, and its wire-free
estimate is +3.67 ns at ed5d564.

The patch applies to ed5d564 (``git apply --check``). In a scratch copy the
design check passes and the bench fails 3 of 15 runs: ``solver_corners``
(8 mismatches at 4 pixel pairs, where ties now go to L) and ``registers`` and
``reset_crossing`` (CTRL bit 2 now reads back). Those are the expected
changes of the revision, so the revision's bench and expected outputs must
change with it. That work is not done yet.

Measured again at e0cd956
-------------------------

The solver's lanes changed after ed5d564 (carry-save dot products, numerators
as sums of two products, the resolved store's output register and the
registered lane-1 operands), so we measured the change again on e0cd956. The
working tree differed from that commit only in floorplan and placement
scripts, which synthesis does not read. The patch still applies with offsets
(``patch -p1 --dry-run``), and the sign test sits where it did, in each lane's
third cycle.

The isolated mapping is the one above (Yosys ``synth``, ``abc -D 8695`` on
the slow Liberty, ``stat``). Each lane's logic takes n_L - n_P (25 bits), n_P
(24 bits) and the bias bit. We also mapped the sign test together with the
lane's two outcome bits, and the whole register file from its RTL, base
against patched:

==========================================  ======  =======  ==========
Logic                                       Base    Changed  Difference
==========================================  ======  =======  ==========
Sign test of one lane                       9       62       +53
Sign test and outcome bits of one lane      13      65       +52
Register file (``config_regs``)             497     500      +3
==========================================  ======  =======  ==========

The register file gains the two flops and one read-data cell. With the sign
test in both lanes the change adds 2 x 53 + 3 = 109 cells, the same as at
ed5d564 and within the 150 that the change may add.

We also resynthesized the whole engine, base and patched, with
``make -f flow/flow.mk synth`` (``signoff run --only size`` on each netlist):

==============================  ==========  ==========  ==========
Figure                          Base        Changed     Difference
==============================  ==========  ==========  ==========
Logic cells (no buffers)        90,697      91,657      +960
Registers                       6,275       6,277       +2
Clock gates                     62          62          0
==============================  ==========  ==========  ==========

The base count equals trial 10's synthesis of e628318, whose RTL is the same,
so a resynthesis of unchanged RTL repeats exactly. The 960 cells are therefore
not run-to-run noise. ABC maps the perturbed netlist differently throughout
(for example 646 more ``nand2_1`` and 170 fewer ``nand2_2``), which is again
why the change goes in as a script on the routed database and not by
resynthesis.

Bench of the ECO revision
-------------------------

The reference model runs either rule (``Engine(rule="left_bias")``, base by
default), and ``model/cases.py --rule left_bias`` generates the revision's
cases, the base cases under the changed rule plus a ``left_bias`` case. That
case runs frames with the bit set and clear, and reaches a tie, the bias
boundary (n_L + (n_P >>> 3) - n_P of 0 and -1) and pixels that the bias turns,
with L from a plain neighbor, from its partner and from the resolved
register. Of the base cases only ``solver_corners`` changes under the new
rule, in 10 output words where ties now go to L. The ECO's bench
changes (``CTRL`` bit 2 writable, the twelfth run) and the register's row in
the interface description are ``eco/left_bias_bench.patch``.
``make eco-test`` builds the patched copy in ``build/eco/src`` and runs the
ECO configuration there::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 36 s

On the same copy with the base RTL, ``registers``, ``reset_crossing``,
``solver_corners`` and ``left_bias`` fail. With the bias term shifted by 4 in
place of 3, only ``left_bias`` fails. The base revision's bench
still passes 15 of 15. On the patched copy coverage passes (3 of 3) and the
mutants are caught 29 of 30 and 20 of 20, with the base revision's survivor
(the Booth digit in lane 0's n_L + n_P).

The ECO configuration's ``[frozen]`` table cannot be judged before the ECO's
routed database exists. As a dry run we pointed it at the base's
``6_final.odb`` against its own ``6_1_fill.odb``: ports, pins, pin order,
outline, clock tree, ``TopVia1`` and ``TopMetal1`` pass with 0 changes, the
size goals read 0 cells added and 0 moved, and the item for the two added
flops fails because nothing matches them, as it must without the change.

Not checked: the decision cycle's slack with the change, and the SRAM
placement, which no ``[frozen]`` item holds apart from the other cells.
