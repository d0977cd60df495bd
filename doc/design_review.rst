Design review
=============

The plan of the engine was reviewed before design work by reviewers who had
only the requirements and the plan, and were asked to break it with concrete
cases. A second reading of the plan later raised five more cases (R1 to R5).
Every finding below is fixed in the specification unless the table says
otherwise. The last column names the test or run that covers it and whether
that test has run on the design as it stands (commit ed5d564 and later).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - An edge pixel in column 0 takes its own value as L. If L wins, pixel 1
       selects the resolved register, which still holds the last pixel of
       the previous row, and the error runs along the row. Row 0 reads a
       resolved store that was never written, so X reaches ``out_class``.
     - serious
     - Resolved candidates outside the frame are absent, L is absent in
       column 0, so pixel 0 never has choice L and pixel 1 never selects
       the resolved register, and row 0 never reads the resolved store.
     - bench run ``borders`` (passes); four-state simulation of the routed
       netlist after reset (first, second and third full passes, pass)
   * - DR2
     - ``presetn`` is asserted while the core's first synchronizer stage
       holds ``req``. The bridge resets its held address and data, and the
       core writes the reset values to the wrong register. The same happens
       to read data on ``rst_n``.
     - serious
     - Only handshake flags are reset. Held address, data, direction and
       read data load at the start of their own transfer.
     - bench run ``reset_crossing`` (passes)
   * - DR3
     - With ``rst_n`` low alone, a host write stalls for the whole reset and
       is then carried out stale while the bridge reports success.
     - serious
     - The core's reset state crosses to the bridge on its own
       synchronizer, and the bridge ends accesses with ``apb_pslverr``
       while it is set.
     - bench run ``core_reset`` (passes)
   * - DR4
     - With one line of vertical blanking, the last decisions of a frame
       fall after the next ``in_sof`` and use the next frame's threshold.
     - serious
     - The next ``in_sof`` comes at least 2P+32 cycles after the last line
       started, and the contract check enforces it.
     - bench run ``settings`` (passes)
   * - DR5
     - Frame size, range scale or thresholds written in mid-frame change a
       frame in progress, at a pixel that depends on synchronizer phase.
     - serious
     - Every setting that the stream reads is copied at ``in_sof``.
     - bench run ``settings`` (passes)
   * - DR6
     - Short lines or an odd line period put a read and a write on one port
       in one cycle, or read the resolved store before it is written, and a
       changing line period changes the latency.
     - serious
     - ``LINE_PERIOD`` register, even and at least 2W+32, lines exactly that
       far apart, checked by the contract check.
     - bench runs ``short_frames`` and ``contract`` (pass)
   * - DR7
     - The macro rows and the south pins do not fit the 53% outline.
     - serious
     - Resolved-store macros stacked at the north-east, the south edge
       holds two macros, its eastern part the pins and the register file.
     - trial placements 1 to 9 and both full passes at the 53% outline;
       the floorplan check passes on the routed database (second and third
       full passes) and was seen to fail on a moved pin
   * - DR8
     - The dominance-rule change adds a flop to a clock leaf that is
       already at the fanout limit of eight in a frozen tree.
     - serious
     - The control register and its frame copy have clock gates of their
       own, so their leaves keep at most seven sinks.
     - leaf fanout check of the clock-tree script on the routed database
       (first, second and third full passes: one sink on each leaf, passes;
       seen to fail on a database without a tree). The ECO script put the two
       new flops on those leaves of the second pass's database (run record
       "Dominance rule change on the routed second pass")
   * - DR9
     - The changed dominance rule cannot meet both 150 cells and the
       decision-cycle reserve.
     - serious
     - Each source registers its pairs' outcomes (qualification, both
       threshold bits, n_L - n_P and n_P >>> 3). The raw, A and R sources are
       selected one cycle before the decision, and the decision tests
       dominance on two registered sides. The change is one two-operand
       26-bit sign test per side in the decision cycle. Until the partner
       choice with L, each lane's third cycle ended in two outcome bits and
       the change sat there.
     - trial synthesis of the changed rule against the base, measured again
       at e0cd956 (109 cells with the two CTRL flops and the read-back bit,
       as at ed5d564);
       decision cycle +4.80 ns placed (trial 6) and +4.55 ns routed by the
       flow's extraction (first full pass); with the RTL of a01206d, +3.30 ns
       to ``sol_data`` on sign-off's extraction of the release database and
       of its ECO, and +2.58 ns on the resolved register's gate enable, a
       miss of the reserve (run record "The solver's recurrence"). With the
       partner choice with L: the changed tests map to 62 cells a side
       (about 128 with the flops and the read-back gate), and the decision
       cycle reads +1.897 ns to ``sol_data`` placed (trial L8), short of the
       reserve (run record "Partner choice with L: RTL and placed trials")
   * - DR10
     - Budgets taken from the macro's best case leave less wire and skew
       margin than planned.
     - minor
     - Capture flops sit within about 50 um of the macro pins, and the
       clock tree balances macro clock pins with flops.
     - clock-tree script on the routed database (first full pass: every
       macro clock within 0.191 ns of its capture flops, passes; second full
       pass: the line-store macros within 0.194 ns, the resolved stack's
       capture flops up to 0.522 ns off, fails; third full pass: the upper
       resolved macro within 0.106 ns, the lower one's capture flops up to
       0.785 ns and ``u_line_mem3``'s up to 0.375 ns off, fails). With the
       upper macro's capture flops placed in the gap, its ``A_DOUT`` load fell
       from 323 fF to under the limit, but 32 data-output pins of the lower
       macro and the line-store macros still carry up to 102 fF against 64
       (third full pass, open, electrical)
   * - DR11
     - With n_L = n_P = 5,000,000 a 24-bit sum wraps and the pixel is
       discarded.
     - minor
     - 25-bit sums and differences and 34-bit threshold products.
     - model test and bench run ``solver_corners`` (pass)
   * - DR12
     - A read whose access phase follows a write at once ends on the
       write's acknowledge.
     - minor
     - A new request is raised only after the previous acknowledge has been
       seen low.
     - bench run ``registers`` (passes)
   * - DR13
     - The master starts an access before the bridge leaves reset, and the
       access is lost.
     - minor
     - ``apb_pready`` is held low during reset and the access is taken in its
       access phase.
     - bench run ``registers`` (passes)
   * - R1
     - The partner choice ignores L. When A was resolved to the same surface
       as L, A is chosen as partner, L and P are collinear, and the pixel is
       discarded although R would resolve it (vertical edge, z = 0.6F + 0.4B,
       T = 128: every odd row is discarded).
     - serious
     - Each candidate is judged by its pair with L. The projection's choice
       is visited first, then A, R and AR, and the partner is the first
       candidate whose pair qualifies: det > 0, n_L + n_P > 0 and the larger
       numerator's share reaching T (specification, section Partner choice).
     - model tests of the partner choice: the vertical edge resolved in
       every row, a singular first pair passed over, an obtuse partner with
       dot(c, z) < 0, the visiting order, no qualifying pair, and a discard
       under the bias that ends the visit (all pass); bench run
       ``depth_edges``, which holds the mixed column to the required outcome
       in every row, also for a second surface at an obtuse angle, and bench
       run ``solver_corners``, which holds the same scene to the model (both
       pass on the RTL)
   * - R2
     - A discarded pixel's mixed phasor is stored as resolved, becomes A of
       the pixel below, fits z exactly, and is accepted as a surface in
       every later row.
     - serious
     - The resolved word carries a discard flag (bit 52), and a flagged A,
       AR or L is absent.
     - model test and bench runs ``borders`` and ``scenes`` (pass)
   * - R3
     - In the last column R replicates the pixel itself, so every mixed
       pixel there passes as resolved.
     - serious
     - R is absent in the last column.
     - model test and bench run ``borders`` (pass)
   * - R4
     - A fixed scale of the numerators to 24 bits discards every weak edge
       pixel, and a per-pixel scale was not defined.
     - serious
     - One per-pixel shift s = max(0, msb(m) - 10) from the largest self
       product, common to both numerators, inside the resolved branch.
     - model test and bench run ``solver_corners`` (pass)
   * - R5
     - The selected n_P that the dominance-rule change needs has no load in
       the base and is removed by synthesis, so the change would need about
       200 cells.
     - serious
     - n_P is a real operand of each source's P threshold test in its
       third cycle, where the change adds its sign test, so nothing the
       change needs is removed from the base.
     - trial synthesis of the changed rule against the base at ed5d564:
       about 109 cells

Review of the third pass
------------------------

The third full pass was reviewed against its reports. Each finding below has
its fix and the run that shows it (run records "Parasitics correlation on the
third pass" and "Fourth and fifth full passes").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Lane 1's shift stage misses setup by 0.542 ns: after ``choice_partner``
       one cycle holds the 3:1 pair select, a 28-bit completion adder, the
       shift and the 13-bit sums.
     - serious
     - Each candidate's dot product is completed before the choice selects
       it (a01206d, 645 logic cells).
     - cycle-exact comparison with b4a4d6f on 300,000 random pixels at 2, 3
       and 4 candidates (0 mismatches); bench 15 of 15; lane 1's shift stage
       no longer fails at placement or sign-off (fourth and fifth passes)
   * - T2
     - Placed -0.13 ns became -0.542 ns routed and the global-route estimate
       said -1.393 ns, so ideas were judged on parasitics that missed.
     - serious
     - Wire RC fitted per layer to sign-off's extraction of the third pass
       (``flow/layer_rc.tcl``), a 0.34 ns setup margin after the tree, and a
       table of sign-off's 20 worst endpoints at every stage.
     - correlation record (tree-stage gap 0.258 ns mean, 0.333 ns largest,
       from 0.479 and 0.585 ns); fifth pass: +0.132 ns at sign-off's slow
       corner before the routed repair, from -0.451 ns in the fourth
   * - T3
     - Macro data outputs carry up to 102 fF against 64, and macro inputs up
       to 0.866 ns of slew.
     - serious
     - Every macro's capture flops and address and control drivers are
       placed at its pins after global placement, and the routed repair
       stage repairs slew and capacitance on sign-off's parasitics.
     - fourth pass: no capacitance miss, one slew pin at 0.631 ns on
       ``u_resolved_mem1`` A_DIN[0]; fifth pass after the third round of the
       routed repair: electrical passes, 19 of 19 items
   * - T4
     - The routed repair stage read +0.030 ns of hold where sign-off read
       -0.064 ns at the fast corner.
     - serious
     - The stage reads sign-off's own SPEF of every corner it times (slow,
       fast, typical) and keeps a 0.05 ns hold margin.
     - rebuilt third pass: the stage's first reading equalled sign-off's,
       and sign-off then read +0.019 ns on every hold item; fifth pass: -0.183
       ns on ``u_line_mem0`` A_DIN until the stage took its hold endpoints from
       sign-off's parasitics before any change (44a84bf), then +0.049 ns
   * - T5
     - The capture flops of ``u_resolved_mem1`` and ``u_line_mem3`` are 0.785
       and 0.375 ns from their macro's clock, and clk skew is 0.659 ns.
     - serious
     - The macro clock pins are taken off the clock net before the tree and
       joined afterwards where they arrive with their capture flops; early
       gated branches and outlying flops are moved or delayed. The routed
       repair joins a macro again on sign-off's extraction when it is more
       than 0.15 ns off its capture flops.
     - own clock-tree check after the tree: fourth pass skew 0.421 ns, macros
       within 0.106 ns; fifth pass skew 0.315 ns, macros within 0.165 ns.
       Routed, the fifth pass has skew 0.461 ns, and the capture flops of
       ``u_resolved_mem0`` and ``u_line_mem2`` are 0.328 and 0.311 ns before
       their macro's clock against 0.3 (open, listed pending). On a copy of
       release 1.0's base the routed repair brought every macro within
       0.104 ns, skew 0.447 ns (run record "Macro clocks and the hold margin
       on the routed base")
   * - T6
     - ``constraints/func.sdc`` changed on an environment variable, so the
       flow optimized against constraints that sign-off never reads.
     - serious
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` are exactly what
       sign-off reads; ``flow/flow.sdc`` reads the first and adds what only the
       flow needs, with its reason.
     - the flow's constraint check on ``flow/flow.sdc`` at synthesis and
       placement (fourth and fifth passes, clean; seen to fail on
       ``constraints/func.sdc``, whose scan inputs only have a bound)
   * - T7
     - The mutant survivor on the Booth digit of b_P rests on a reading and a
       probe.
     - minor
     - With the partner chosen by its pair with L, b_P can be negative (an
       obtuse partner), so the bench cases now drive those Booth rows and no
       assertion on the sign of b_P stands.
     - mutants 30 of 30 and 20 of 20 caught, no survivor
   * - T8
     - The counts at 2 and 4 candidates are estimates.
     - minor
     - Synthesized with the flow's own synthesis and counted by the size
       check.
     - run record "Sizing: NUM_CANDIDATES" (82,862 and 106,191 logic cells;
       4 fails the size check)

Review of release 1.0
---------------------

Release 1.0 was reviewed as a block for tapeout. Each finding below has its
fix and the run that shows it (run records "Release 1.1 build", "Spare
cells" and "Macro clocks and the hold margin on the routed base").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The 314 read capture flops at the macros are plain flops in no chain.
       In scan test they capture the macros' unknown read data, and nothing
       can set or observe them.
     - serious
     - Every capture flop is a scan flop in the chains, behind a kit mux that
       passes the macro's write data when ``scan_mode`` is 1 (8a0db43,
       7d26ec0). The resolved gap grew to 80 um for the added wiring.
     - floorplan check (314 of 314 capture flops in chains) and gate-level
       scan shift on the release 1.1 netlists; bench run ``borders`` with
       ``scan_mode`` set (mutant 9 caught); read-path slack at placement
       1.126 to 1.158 ns against 1.464 to 1.466 ns in release 1.0
   * - P2
     - The own clock-tree check fails on both revisions: capture flops of
       ``u_resolved_mem0`` and ``u_line_mem2`` 0.327 and 0.306 ns before their
       macro's clock against 0.3.
     - serious
     - The routed repair measures each macro against its capture flops on
       sign-off's extraction and joins a macro more than 0.15 ns off again
       through its own buffers, never across a macro; the buffers sit at the
       tap and go in one at a time on the estimate (2db3433). A slow clock
       pin moves to a nearby net of its clock instead of getting a stage of
       its own where it can (9c694aa, 4faac7f).
     - copy of release 1.0's base: worst macro 0.104 ns, check passes; release
       1.1 base: every macro within 0.106 ns, but clk skew 0.507 ns against
       0.5 from one flop behind a tree-stage buffer (open, run record
       "Release 1.1 build")
   * - P3
     - The routed repair stops on hold below zero, and sign-off reads +0.8 ps
       (base) and +0.3 ps (ECO) at the fast corner, with 31 endpoints under
       50 ps in func and 32 in shift.
     - serious
     - A round is clean only when no register or macro pin is under the
       0.05 ns margin at any corner and no register-to-register path is
       under zero; a round repairs to 0.06 ns and keeps 0.1 ns of setup
       slack, mends weak drivers of long wires on setup paths and buffers
       cell outputs over a limit (2db3433, fb24f1b, 774499a).
     - copy of release 1.0's base: no endpoint under 50 ps in either mode,
       hold +0.059 ns, setup +0.134 ns; release 1.1 base: 286 endpoints under
       0.06 ns before the repair, none under 0.05 ns in the third and fourth rounds' reports
       (run record "Release 1.1 build")
   * - P4
     - The base has no spare cells, so a later change needs new cells and a
       full placement.
     - serious
     - 22 clusters of 15 spare cells on a grid after global placement, ties
       in the cluster, flops on the ungated clock tree and out of the chains.
     - floorplan check of spares on the placed and final database; spare map
   * - P5
     - The fill holds no decap cell.
     - minor
     - 2 nF of decap cells after global routing, in the rows of the largest
       drop first, locked through later fill removal.
     - ``FLW-0850`` in the global route log; drc on the release 1.1 GDS
   * - P6
     - The channel's Metal5 straps reach no rail and carry at most 4.4 uA a
       segment in release 1.0's IR map.
     - minor
     - The channel has no Metal5 straps; their tracks go to signal routing.
     - IR drop on the release 1.1 base against release 1.0's 0.124%

Review of the partner choice with L
-----------------------------------

The partner choice with L changes the recurrence, so the changed plan
(specification, sections Partner choice to Dominance rule change) was
reviewed again by a reviewer who had only the requirements and the plan.
Findings PC2 to PC4 are fixed in the plan and the RTL. PC1 came from the
rules that the change kept, and the later rules for a pixel without L or
with one surface fix it (section Review of the rules without L).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PC1
     - A horizontal edge: rows up to r-1 hold F and rows from r on hold B,
       T = 128. Every pixel of rows r-1 and r is an edge pixel. Pixel 0 has
       no L and is discarded, so pixel 1 has no L either, and the discard
       runs along both rows. An inner pixel of row r-1 would fail anyway,
       because L, A and R all equal z and both pairs are singular, although
       one surface explains z entirely.
     - serious
     - After the pairs with L, the pixel is judged by L alone, then as if it
       had no L, by the pair (A, R) and by A or R alone (specification,
       section Partner choice). A single candidate qualifies when z is its
       positive multiple at the solver's precision.
     - bench run ``depth_edges`` (rows 2 and 3 of a horizontal edge and of
       a step, W 16, H 6, T 128; fails on the RTL before the change,
       passes); model test of the horizontal edge
   * - PC2
     - The base reads n_P only through the threshold bits, so synthesis
       removes the selected n_P that the dominance rule change needs, and
       the change would have to add about 72 flops and a select, far over
       its 150 cells.
     - serious
     - n_P >>> 3 (21 bits) is registered beside n_L - n_P in both places
       where the decision tests dominance and is kept through synthesis.
     - flow synthesis of the RTL: all 50 bits of the early register and all
       98 of the resolved register's two pair outcomes are present
   * - PC3
     - The plan gave no cycle account of the four sources and three back
       ends, and no budget for the decision cycle, which must also take the
       change's 26-bit addition.
     - minor
     - The specification gives the cycle of every step. The pair and source
       select of the raw, A and R sources moved into the cycle before the
       decision, so the decision cycle selects between two registered sides.
     - recurrence report on the placed trial of the RTL (run record
       "Partner choice with L: RTL and placed trial")
   * - PC4
     - The scaling was said to cost at most 11 significant bits. A self
       product of 2^26 shifts by 16 and keeps 11.
     - minor
     - The sentence now gives both figures.
     - none needed

Review of the rules without L
-----------------------------

The rules for a pixel without L or with one surface (specification, sections
Partner choice to Dominance rule change) change the recurrence, so the
changed plan was reviewed from the requirements and the plan alone, with
probes run through the reference model. HE2, HE4 and HE8 are fixed in the
plan, the model and the RTL. HE6 and HE7 ask for what the plan already
holds. The others are open and listed here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HE1
     - The raw right neighbor is taken as a surface even where it is mixed
       itself. In a row that holds one mixture all along (a horizontal edge
       inside a row of pixels), pixel 0 takes R = z by the pair (A, R), and
       every later pixel keeps L = z, so the row is classed resolved with
       its own mixed phasor where discarded was meant. Where neighbors hold
       different mixtures (shallow slopes, corners), a pixel can be resolved
       to its neighbor's mixture.
     - serious
     - Open. The statement of work names the raw right neighbor as a
       candidate surface, and the rules take it as one. A test that R is
       pure (its raw pixels above or below explain it alone) would change
       the candidate set and needs a decision.
     - model probe: W 5, H 6, T 128, rows 0 to 2 F (1000 mm), row 3
       0.6 F + 0.4 B, rows 4 and 5 B (1300 mm) gives row 3 resolved at
       1118 mm
   * - HE2
     - One shift for c and z let a dim z scale to G_zz = 0, so that any
       positive dot product passed the single test. A dim surface
       (amplitude 80, 1400 mm) below a bright one (3000, 1000 mm) was
       resolved to the bright one's depth.
     - serious
     - Each self product has its own shift, rounded up to even, and b_c
       takes half their sum.
     - model test of a dim surface beside a bright one (fails on the model
       before the fix)
   * - HE3
     - The first qualifying pair in the visit order decides, with no check
       of its residual and none on the sign of its weights. At a T-junction
       whose surface above (1200 mm) lies between the left (1000 mm) and the
       right one (1400 mm), the mixed pixel z = 0.6 F + 0.4 B qualifies with
       (L, A) and is resolved to the surface above. With z = 0.4 F + 0.6 B,
       (L, A) qualifies with a weight of -24% on L.
     - serious
     - Open. The pair with the smallest residual among those that qualify
       would choose (L, R). That is a change of the partner rule in the
       recurrence. A bound on negative weights alone would also discard pure
       pixels whose fit carries a small negative weight from noise (by
       reasoning, not probed).
     - model probe: W 6, H 5, T 128, rows 0 and 1 at 1200 mm, rows 2 to 4
       F F M B B B
   * - HE4
     - L alone passed z = 0.95 F + 0.05 B (1000 and 2000 mm) at T = 250,
       although the regular pair (L, R) gives F only 95%.
     - minor
     - A single candidate is judged only where every pair before it is
       singular.
     - model test (fails on the model before the fix)
   * - HE5
     - A pair's common shift loses a candidate over 20 times dimmer than
       the other: with F at amplitude 3000 and D at 100, z = 0.7 F + 0.3 D
       is resolved to D.
     - minor
     - Open. The pair rule predates this change. Own shifts for the pair's
       terms would need n_P rescaled before the threshold tests.
     - model probe: 123 of about 3,300 pairs wrong, all at 22:1 or more
   * - HE6
     - The dominance rule change's 26-bit additions must fit its 150 cells
       and the decision cycle.
     - serious
     - Held by the plan: the change maps to 2 x 62 cells, and the flow
       bounds the base's decision cycle 3 ns under the period, the change's
       reserve (specification, Dominance rule change).
     - routed recurrence report of the base (run record "Rules without L:
       RTL and layout")
   * - HE7
     - The base keeps n_P >>> 3 and its selects, which no base logic reads.
     - serious
     - Held by the plan: the bits are kept on purpose for the change
       (finding PC2) and are counted in the base's cells.
     - flow synthesis keeps all 50 bits of the early register and both of
       the resolved register's outcomes
   * - HE8
     - Two sentences of section The recurrence did not match its table: the
       cycle in which the pair (A, R) takes A with R, and the product of L
       with z where the pixel before chose R.
     - minor
     - Both sentences are corrected.
     - none needed
   * - HE9
     - A pure pixel in column 0 beside a mixed one has no candidate that
       explains it in row 0, is discarded, and so is absent as A for every
       row below.
     - minor
     - Open. The statement of work allows the discard.
     - model probe: W 4, H 4, T 128, columns F, M, B, B
   * - HE10
     - L wins by the bias only at shares of 46.7 to 50%, and a pair
       qualifies only at a share of T/256, so the dominance rule change
       alters nothing at T of 137 or more, the reset value 154 among them.
     - minor
     - Open, a property of the rule change. Its bias scenarios run at
       T = 100.
     - ECO revision's bench run ``solver_corners``
