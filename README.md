# Oxblood-MPI: mixed-pixel correction and depth engine

`mpi_engine` is the mixed-pixel interference correction and depth block of an
iToF depth processor, in IHP SG13G2 at 115 MHz. It takes one 52-bit I/Q
phasor pair per two cycles from the sensor receiver on its west edge, finds
pixels that straddle a depth edge, replaces a mixed return by the phasor of
the surface that dominates it, and sends 16-bit depth, 8-bit confidence and
a 2-bit class to the depth post-filter on its east edge. It is one flat level
with six 512x64 SRAM macros (line store and resolved-row store) and an APB
register file on its own clock.

![routed layout of release 1.0](runs/release_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), what the
chip must provide and what it receives is in
[doc/integration.rst](doc/integration.rst), and the review findings with the
tests that cover them are in [doc/design_review.rst](doc/design_review.rst).

**Status: release 1.0 (tag v1.0, commit 869fcfd) is the signed-off release: SIGNOFF PASS mpi_engine and SIGNOFF PASS mpi_engine_eco, 30 checks each with the release bars. Release 1.1, the base made ready for tapeout, has been built from an empty build folder, stage by stage, and its two revisions pass sign-off with the release bars after a record run, with every own check passing (branch `release-1.1`, commit 29aac91). The one clean `make signoff SIGNOFF_FLAGS=--release` from an empty build folder at a single commit has not been run, so release 1.1 is not tagged. Since then the solver chooses its partner with L and judges a pixel without L or with one surface (section Solver rules since release 1.1). That RTL passes its bench; its base, laid out from an empty build folder with its routed repair continued by hand, gives SIGNOFF OPEN with only the size check open (listed as pending: the synthesis exceeds it), and its ECO revision, made again on that base, gives the same SIGNOFF OPEN. The own clock-tree check fails on both at one SRAM's capture flops, so the head of `main` is not signed off.**

## Solver rules since release 1.1

An edge pixel is judged over the pairs (L, c) in the projection's visit
order, then L alone, then, as if it had no L, over the pair (A, R) and A or R
alone (specification, section Partner choice). A pair qualifies when it is
regular and its larger share reaches T. A single candidate qualifies only
where every pair before it is singular, and only when z is its positive
multiple at the solver's precision. Column 0 and a pixel whose left neighbor
was discarded start at the pair (A, R). Pairs without L keep the base
revision's dominance rule in the ECO revision too. In the RTL each of the four
sources of L solves both pairs and L alone ahead of the decision, a fourth
back end solves (A, R), and the decision tests dominance on two registered
sides (section The recurrence).

| Figure | Result |
|---|---|
| Bench (`make test` on 8e0ce8e) | lock, design 14 of 14, bench 16 of 16 (`depth_edges` among them, which fails on the RTL before the rules without L); coverage 100% lines, 99.28% branches; mutants 30 of 30 and 20 of 20 |
| ECO revision's bench (`make eco-test` on 8e0ce8e) | design 14 of 14, bench 16 of 16 |
| Logic cells, flow synthesis | 120,442 against the size check's 93,000 (`signoff/pending`); 106,980 on the previous base |
| Floorplan | floorplan utilization 61.90% (the check's 52 to 55% pending; 58.05% on the previous base), 67% of the core with the macros, in the frozen outline |
| Base layout | `make gds` from an empty folder at 10eb1c9 (run record "Rules without L: RTL and layout"): placed WNS -1.006 ns with the decision cycle at +3.263 ns, global route without overflow, detailed route without violations. Routed repair round 1 and a setup-skew stage on 8 misses; then, with the route scripts of aa18942, rounds 2 and 3 (hold items 14, then 3) and a second setup-skew stage on 4 misses, each legalization completing once the decaps left without a place were removed (aa18942); 0 routing violations after each |
| Routed decision cycle (recurrence report on sign-off's slow extraction) | +3.446 ns to `sol_data`, +3.619 ns at the resolved gate, so the 3 ns reserve for the change holds (previous base +1.096 ns); worst setup of the design +0.023 ns |
| Base sign-off (`signoff run signoff/mpi_engine.toml --record`, recorded by 14eaee3) | SIGNOFF OPEN, 28 passed, only size open (1.2015e+05 logic cells, pending); setup +0.023 ns slow; hold +0.015 ns fast (`u_resolved.write_address[0]` to `u_resolved_mem0` `A_ADDR[0]`); clock slew 116.6 ps; port skew 0.078 ns; power 111.75 mW; IR drop 0.165%; drc (3,629 s), lvs, rtl, gatesim, routing and electrical pass. The first sign-off of this base, before rounds 2 and 3, failed hold at `u_line_mem2` `A_DIN[25]` by 0.082 ns |
| Base, own checks | floorplan open (utilization pending); clock tree fails: clk skew 0.497 ns passes its 0.5 ns, but `u_resolved_mem0`'s capture flops lie 0.320 to 0.007 ns before its clock, against 0.15 ns, after the routed repair's late-flop moves took them; power sources, scan shift (9 chains) and four-state pass |
| Base hand-off views (`make -f flow/flow.mk views`) | pass: 191 pins, 296 arcs a corner, `out_valid` 3.408/2.152/1.479 ns slow/typical/fast at the smallest load |
| ECO revision (`make eco-copy eco-layout` at f522d50 on this base) | 130 cells added, 20 removed, 0 moved, after clearing 699 decaps near the new cells; 0 routing violations; `flow/eco_cones.py`: the final netlist equals the patched synthesis at every endpoint; hand-off views pass (`out_valid` 3.409/2.153/1.480 ns) |
| ECO sign-off (`signoff run signoff/mpi_engine_eco.toml --record` in the patched copy; its rows copied into `runs/signoff.csv`) | SIGNOFF OPEN, 28 passed, only size open (1.2042e+05, pending); setup +0.022 ns slow; hold +0.016 ns fast (the base's endpoint); clock slew 116.6 ps; port skew 0.079 ns; power 111.80 mW; IR drop 0.165%; frozen (ports, pins, pin order, outline, clock tree, TopMetal1) 0 changes; 130 cells added (at most 150), 0 moved; drc (3,356 s), lvs, rtl, gatesim, routing and electrical pass |
| ECO, own checks | frozen base (6 macros, 2 supply nets) and floorplan (open on the pending utilization) as the base; clock tree fails as the base (clk skew 0.497 ns, `u_resolved_mem0` 0.320 ns); scan shift (chain 7 961 flops) and four-state pass |
| CI dry runs (`.ci/run` on a clean clone, empty HOME) | 802736c EXIT 0 in 757 s; 306f96a EXIT 0 in 947 s (under load); 14eaee3 EXIT 0 in 843 s; bf1655a EXIT 0 in 809 s |

The ECO scripts now edit two dominance tests in the decision cycle. The
versions that edited the two lanes of the earlier solver run at 869fcfd
(release 1.0) and 29aac91 (release 1.1's build), with the RTL of those
commits.

Open: the size check (1.2015e+05 logic cells against 93,000) and the
floorplan utilization (61.90%; the outline is the locked die area), both in
`signoff/pending`; the own clock-tree check on both revisions
(`u_resolved_mem0`'s capture flops 0.320 ns before its clock, against
0.15 ns, after the routed repair's late-flop moves took them; the repair now
leaves capture flops out, 77da5c1, which has not run inside a round); the
base judged is `make gds` at 10eb1c9 with its routed repair and setup-skew
stages continued by hand at later commits, so a rebuild at the head of
`main` has not been run; and the findings of the review of the rules without
L that stay open (design review, HE1, HE3, HE5, HE9 and HE10), among them a
mixed raw right neighbor taken as a surface and the first qualifying pair
deciding without a residual check.

## Release 1.1 in progress

Release 1.1 rebuilds the base with six changes from a review of release 1.0
(doc/design_review.rst, section Review of release 1.0) and then makes the ECO
revision on it again. The table gives what landed and what has run so far;
the run record "Release 1.1 build" has the figures and their runs.

| Change | What landed | Shown so far |
|---|---|---|
| Full scan at the SRAMs | The 314 read capture flops are scan flops in the chains, each behind a kit mux (`rtl/test_mux.sv`) that passes the macro's write data while `scan_mode` is 1 | floorplan check: 314 of 314 in chains (764 or 765 flops a chain on `clk`, 86 on `pclk`); bench run `borders` checks the bypass with `scan_mode` set; read paths at placement 1.126 to 1.158 ns against 1.464 to 1.466 ns in release 1.0 |
| Clock tree | The routed repair measures each macro against its capture flops on sign-off's extraction and joins one more than 0.15 ns off, or with a slow clock pin, again through buffers at the tap added one at a time (`flow/macro_clocks.tcl`); slow clock pins move to a nearby net of their clock first, and so does a flop more than 0.45 ns after its clock's earliest; `make -f flow/flow.mk clock-branches` reports each branch after the tree and routed | build from an empty folder: own check passes on both revisions, clk skew 0.427 ns (limit 0.5), every macro within 0.114 ns of its capture flops (run record "Release 1.1 build") |
| Hold margin | The routed repair stops only when no register or macro pin is under 0.05 ns and no register path under zero at any corner, up to five rounds; weak drivers of long wires on setup paths are mended on sign-off's parasitics | build from an empty folder: the routed repair ended clean in its third round (no hold under 0.05 ns, no setup under zero, no electrical, clock slope, skew or macro item); sign-off hold +0.060 ns fast, setup +0.095 ns |
| Spare cells | 22 clusters of 15 cells (two scan flops, a clock gate, eight gates, four ties) after global placement, 330 cells; map in `runs/spare_map.png` | floorplan check of ties, open outputs, clock and dont_touch; cells outside the resolved gap within 262 um of a cluster |
| Decap | 2 nF of `sg13g2_decap_8` and `_4` after global routing, in the rows of the largest drop first | 64,466 cells placed; drc in the sign-off run below |
| Channel Metal5 straps | Removed, the tracks given to signal routing; the SRAM grid keeps its Metal5 | IR drop 0.157% on VDD and 0.106% on VSS without them (release 1.0: 0.104% and 0.124%) |

Sign-off's slow extraction of the routed base before the routed repair read
-0.061 ns of setup on two solver endpoints and 286 hold endpoints under the
repair's 0.06 ns target. The routed repair was reworked on what its rounds
showed: macro clock buffers at the tap measured one at a time, weak drivers of
long wires on setup paths, buffers at cell outputs over a limit, a small buffer
for hold where setup is short, slow clock pins moved rather than buffered, a
clock slope limit from the measured ratio to the typical corner, and late
flops moved towards their clock's median. In the build from an empty folder
it ended clean in its third round (run record "Release 1.1 build").

Sign-off of that build, after a `signoff run --record` of each revision, with
the release bars (`signoff run ... --release` of each revision from the
checkout of 29aac91):

| Figure | Base | ECO |
|---|---|---|
| Verdict | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |
| Setup, slow corner | +0.095 ns | +0.088 ns |
| Hold, fast corner (slow) | +0.060 ns (+0.165 ns) | +0.060 ns (+0.165 ns) |
| Clock slew, typical | 123.0 ps (limit 150) | 123.6 ps |
| Logic cells | 91,600 (limit 93,000) | 91,405 (the patched synthesis') |
| Power | 87.66 mW | 87.75 mW |
| Static IR drop | 0.169% (2.03 mV), limit 1% | 0.171% (2.05 mV) |
| drc, lvs, rtl | pass (1,329 s, 1,183 s, 1,370 s) | pass (992 s, 921 s, 1,026 s) |
| Own checks | clock tree (clk skew 0.427 ns, macros within 0.114 ns), floorplan, power sources, scan shift, four-state: pass | frozen base, floorplan (chain 6 767 flops), clock tree (0.427 ns), scan shift, four-state: pass; 124 cells added, 20 removed, 0 moved |
| Hand-off views | 191 pins, 296 arcs a corner, `out_valid` 3.07/1.94/1.33 ns slow/typ/fast | the same pins and arcs, 3.07/1.94/1.33 ns |

The build took two flow commits in between, which a clean run at one commit
would not: the ECO bench patch before the ECO revision, and the routed
repair's wider skew target from its second round on. Both are on `main` and on
`release-1.1`.

Two more changes came from the first builds. The resolved-row gap is 80 um
instead of 50, because the capture flops' new wiring overflowed global routing
three times at 50 um, and the gap's mouth buffering now runs again after
`repair_design` and looks up each pin by itself. The fourth build routed
globally with no overflow and detailed routing ended with no violation.

## Targets and results of release 1.0

Release 1.0 was built from committed files in one clean checkout, in three
steps that kept unchanged stages (run record "Release 1.0"): `make gds` at
7934e19, `make signoff SIGNOFF_FLAGS=--release` at 02907f7, then a
`signoff run --record` of each revision and `make signoff
SIGNOFF_FLAGS=--release` at 869fcfd, which gave SIGNOFF PASS for both. The
RTL was frozen at e2a947a, and five changes since cite the reports or findings
that called for them, the last being release 1.1's read bypass (the
specification says so in its opening).

Figures are from the release run at 869fcfd, one column a revision. The
placed figure and the recurrence are from `make -f flow/flow.mk recurrence` on
the same databases, the clock tree from the own check.

| Target | Specification | Base | ECO |
|---|---|---|---|
| Sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |
| Core clock, setup at the slow corner | 8.695 ns with OCV and 260 ps; placed WNS no worse than -0.43 ns (5% of the period), routed slack positive | placed -0.275 ns (fitted wire RC); routed +0.134 ns, every corner and mode met | +0.134 ns, every corner and mode met |
| Hold, every corner | no negative slack | +0.0008 ns (fast corner; +0.094 ns slow) | +0.0003 ns (fast corner; +0.094 ns slow) |
| Recurrence, decision cycle | fits one cycle, 3 ns reserve for the change | +3.30 ns routed to `sol_data` (+3.49 placed); the resolved gate's enable +2.58 ns (miss of the reserve) | +3.30 ns; the gate's enable +2.58 ns |
| Throughput | 2.0 cycles a pixel at most | 2.000 | 2.000 |
| Latency over one line | 32 cycles at most | 31 | 31 |
| Latency spread | 0 | 0 | 0 |
| Size | about 31,000 cells (an estimate), about 91,000 from the measured count; the size check allows 93,000 logic cells | 91,647 logic cells, size passes | 91,749 logic cells, size passes |
| Dominance-rule change | at most 150 cells added and 300 moved | not applicable | 123 added, 20 removed, 0 moved, 490 nets rerouted; goals pass |
| Outline | frozen at 2780.16 x 1402.38 um (goal die_area_um2 at most 3,900,000) | 3,898,841 um2, goals pass | the same, frozen check passes |
| Macros and pins | as the floorplan section says, none north | floorplan check PASS | floorplan check PASS; SRAM places and supply wiring equal the base's (own frozen-base check PASS) |
| Scan | 8 chains on clk, 1 on pclk, shift through every chain | 9 chains (723 to 726 flops, 86 on pclk), scan shift PASS | the two new flops in chain 6 (728), scan shift PASS |
| Reset from unknown state | no control output unknown | four-state simulation PASS | four-state simulation PASS |
| Clock tree | flops within 0.5 ns, macros within 0.3 ns of their capture flops, control leaves at most 7 sinks (8 on the ECO) | clk skew 0.455 ns; capture flops of `u_resolved_mem0` 0.327 ns and of `u_line_mem2` 0.306 ns from their macro's clock (miss); control leaves 1 sink | skew 0.457 ns, the same two misses; control leaves at most 2 sinks |
| Bench | every run passes | 15 of 15 items | 16 of 16 items (the changed rule's cases) |
| Coverage | 90% of lines and branches | 100% lines, 99.2% branches | the same |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 |
| Equivalence | netlist equals synthesis and RTL | equiv 6 of 6, rtl passes | equiv 6 of 6, rtl passes; `flow/eco_cones.py` equal at every endpoint |
| Gate-level simulation | bench on the netlist | 22 of 22 items | 24 of 24 items |
| Routing | no DRC marker, no antenna violation | router 0, antenna 0, routing passes | the same |
| Electrical | slew, capacitance and fanout limits | 19 of 19 items | 19 of 19 items |
| Static IR drop | 1% per rail, the block's share of the chip's 3%, fed where the chip's TopMetal2 straps cross the pins (200 um) | 0.124% (1.49 mV) worst rail, 259 points a rail; power 86.58 mW | 0.124%; power 86.61 mW |
| LVS | clean | 10 of 10 (SRAMs as black boxes) | 10 of 10 |
| DRC | clean | 3 of 3 items, 1,026 s (SRAMs as black boxes; a release of this size leaves out the kit's extra rules, which passed in the record run, 3,099 s; density not checked) | 3 of 3 items, 1,096 s (extra rules passed in the record run, 3,175 s) |
| Hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of each mode | built and checked (191 pins, 296 arcs a corner, `out_valid` 3.14/1.98/1.35 ns slow/typ/fast) | built and checked, LEF equal to the base's |

## What is signed off and what is open

Signed off, by the release run at 869fcfd: both revisions' whole sign-off
with the release bars, and the hand-off views of both. Closed besides: the
specification, interface description and integration notes, the reference
model and its tests, the RTL with the restructured recurrence, the testbench,
the constraints of both modes, the flow to GDS with its floorplan, grid, scan,
clock-tree, routed repair and ECO scripts, the dominance-rule change as an ECO
on the routed base with its own bench, and the project's own checks.

Not signed off, or open:

- The own clock-tree check fails on release 1.0's databases of both
  revisions: the capture flops of `u_resolved_mem0` and `u_line_mem2` are
  0.327 and 0.306 ns before their macro's clock (target 0.3). After the tree
  they were within 0.165 ns. A tree net detoured round `u_resolved_mem1`, and
  the routed repair's own clock slope buffer sat at `u_line_mem2`'s clock pin.
  The routed repair now joins a macro clock again when sign-off's extraction
  puts it more than 0.15 ns off its capture flops. On a copy of the release
  base the worst macro came to 0.104 ns and the check passed (run record
  "Macro clocks and the hold margin on the routed base"). On the release 1.1
  base built from an empty folder every macro is within 0.114 ns and clk
  skew is 0.427 ns, and the check passes on both revisions (run record
  "Release 1.1 build"). On the base of the rules without L and its ECO
  revision it fails at `u_resolved_mem0`, whose capture flops lie 0.320 to
  0.007 ns before its clock after the routed repair's late-flop moves took
  them; clk skew is 0.497 ns (run record "Rules without L: RTL and
  layout").
- The enable of the resolved register's clock gate has +2.58 ns of routed
  slack in the decision cycle, 0.42 ns short of the 3 ns reserve (run record
  "The solver's recurrence"). `sol_data` and `res_self` keep +3.30 ns.
- Hold at the fast corner is met by +0.8 ps on release 1.0's base and +0.3 ps
  on its ECO, because the routed repair then stopped at the first round with
  no hold under zero. It now stops only when no register or macro pin is under
  its 0.05 ns margin. On a copy of the release base four rounds left no
  endpoint under 50 ps in either mode, with hold at +0.059 ns and setup at
  +0.134 ns (same record). Release 1.1's build from an empty folder reads
  +0.060 ns of hold on both revisions.
- The ECO's splice is found by function at the pins where the old sign test
  enters the outcome logic (`flow/eco_nets.py`). A copy of the changed cones
  from the patched synthesis was measured at 660 cells, over the 150 allowed,
  so it is not used; `flow/eco_cones.py` checks the edit against the patched
  synthesis at every endpoint instead (run record "Dominance rule change: the
  edit's own checks").
- DRC treats the SRAMs as black boxes, and at a release of this size it leaves
  out the kit's extra rules (they passed in the record runs on the same
  databases). Density is not checked; the chip must fill and
  check it (doc/integration.rst, section Fill and density).
- The flow's SDC times `scan_out[8]` against a 5 ns output budget that only the
  flow reads. Sign-off bounds that port at 8 ns in func mode and times it at
  40 ns in shift mode.
- The design is more than three times the planned cell estimate. Release 1.0
  had 91,647 logic cells, within the size check. With the partner chosen by
  its pair with L and the rules without L the flow's synthesis has 120,442,
  over the check's 93,000, because every source of L solves two pairs and L
  alone, and a fourth back end solves the pair (A, R). The candidates count
  stays at 3 (run record "Sizing: NUM_CANDIDATES").
- The solver's rules are those of section Solver rules since release 1.1.
  The bench run `depth_edges` requires the mixed column of a vertical edge
  (60% foreground) and of a second surface at an obtuse angle (75%
  foreground) to keep the foreground in every row, and every edge pixel of
  the two rows of a horizontal edge and of a step to keep its own surface.
  It passes on the RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mpi_engine` |
| `tb/` | self-checking testbench (twelve runs), gate-level scan shift and four-state simulations in `tb/gate/` |
| `model/` | Python reference model, case generator and the model's tests |
| `tests/cases/` | bench stimulus and expected outputs (generated by `model/cases.py`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, floorplan generator, grid, scan and report scripts |
| `scripts/` | floorplan, clock-tree and IR feed-point scripts |
| `signoff/` | sign-off configurations of both revisions and the specification's limits |
| `eco/` | the ECO revision's RTL and bench changes as patches |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit in `$PDK_ROOT`, Python 3 with pytest, and GNU make.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement, `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench-run RUN=NAME` | one run of the bench on the RTL with Verilator, outside sign-off |
| `make synth floorplan place cts route gds` | the flow stage by stage into `build/flow`; each stage runs again only when the content of its inputs changed (`build/stamps`) |
| `make views` / `make eco-views` | hand-off views of a revision (GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, SDC of each mode) into `build/flow/views/handoff/base` and `build/eco/flow/views/handoff/eco` |
| `make signoff` | both revisions to GDS and views, the whole sign-off run of each side by side, then `make own-checks`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make eco-test` | the ECO revision: the sources with the patches of `eco/` in `build/eco/src`, its cases from the model with the changed rule, and the lock, design and bench checks of `signoff/mpi_engine_eco.toml` |
| `make eco` | the ECO revision's layout: `make eco-copy`, the patched copy through the flow's synthesis into `build/eco/flow` (`eco-synth`), then `flow/eco.tcl` on the routed base of `build/flow`, written as the `eco` variant of `build/eco/flow`, taken to GDS and checked against the patched synthesis by `flow/eco_cones.py` (`eco-layout`) |
| `make -f flow/flow.mk route-eco` | the routed repair stage on its own: sign-off's extraction of `build/flow`'s finished database for every corner, macro clocks joined again where they are off their capture flops or their clock pin is slow, weak drivers of long wires on register paths under 0.05 ns of setup mended, slow clock pins moved to a nearby net of their clock or buffered, slew, capacitance and hold repair to the 0.05 ns margin on it, reroute and finish, up to five rounds until one finds nothing to repair; a late flop that no net within reach can take does not count, and setup is not repaired in the rounds (the route stage runs it) |
| `make -f flow/flow.mk setup-skew` | the route stage's last step: on sign-off's extraction of the finished database, each flop whose data pin misses setup captures behind clock buffers of its own where its paths out and its hold, SCD included, keep room; it stops where a miss cannot be mended so, and writes nothing where none misses |
| `make -f flow/flow.mk clock-branches BRANCHES_RUN=...` | insertion and skew per clock and each macro's offset to its capture flops after the tree and routed, with every net of each macro's clock branch, on sign-off's slow extraction of the finished database |
| `make -f flow/flow.mk recurrence` | setup slack of each stage of the solver's recurrence, on the placed database or, with `RECURRENCE_ODB` and `RECURRENCE_SPEF`, on a routed one |
| `make -f flow/flow.mk read-paths` | setup slack of each SRAM's read path to its capture flops on the placed database, or on another with `READ_PATHS_ODB` |
| `make -f flow/flow.mk calibrate-rc correlation RC_RUN=...` | fits the estimate's wire RC to sign-off's slow extraction of the routed database in `build/flow` and writes `flow/layer_rc.tcl`, then times sign-off's worst endpoints at every stage |
| `make own-checks` | floorplan check on the routed database, clock-tree insertion, skew and leaf fanout, IR feed points, scan shift and four-state simulations of the final netlist; for the ECO revision the frozen-base check (SRAM places and supply wiring against the base), floorplan, clock tree, scan shift and four-state simulations |

`build/` is where every run writes. CI calls `.ci/run`, which installs
pytest and runs `make ci`.
