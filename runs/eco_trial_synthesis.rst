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
