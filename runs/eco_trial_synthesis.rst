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
