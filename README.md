# Oxblood-MPI: mixed-pixel correction and depth engine

`mpi_engine` is the mixed-pixel interference correction and depth block of an
iToF depth processor, in IHP SG13G2 at 115 MHz. It takes one 52-bit I/Q
phasor pair per two cycles from the sensor receiver on its west edge, finds
pixels that straddle a depth edge, replaces a mixed return by the phasor of
the surface that dominates it, and sends 16-bit depth, 8-bit confidence and
a 2-bit class to the depth post-filter on its east edge. It is one flat level
with six 512x64 SRAM macros (line store and resolved-row store) and an APB
register file on its own clock.

![routed layout](runs/pass5_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), what the
chip must provide is in [doc/integration.rst](doc/integration.rst), and the
review findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

**Status: signed off (SIGNOFF PASS, base revision).** The RTL was frozen at
e2a947a (the specification says so in its opening), and four changes since
cite the reports or findings that called for them. The release database is
the fifth full pass after three rounds of the routed repair stage. A whole
`signoff run signoff/mpi_engine.toml --record` on it gave "SIGNOFF PASS
mpi_engine: 29 passed" with setup +0.129 ns, hold +0.049 ns and drc passing
(run record "Fourth and fifth full passes"). The own clock-tree check still
misses its macro target by up to 0.028 ns and stands in `signoff/pending`. The
ECO revision's whole sign-off on this database passes 29 checks (drc
included) and fails only its figures record, since no `--record` run of
`signoff/mpi_engine_eco.toml` has written its row yet. A CI dry run of 44a84bf (clean clone, empty HOME) exited 0 in 759 s.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.695 ns with OCV and 260 ps; placed WNS no worse than -0.43 ns (5% of the period), routed slack positive | placed -0.142 ns (pass 4, kit wire RC) and -0.275 ns (pass 5, fitted wire RC); routed +0.129 ns, every corner and mode met | release (pass 5 after three repair rounds, e8eb76c) |
| Recurrence, decision cycle | fits one cycle, 3 ns reserve for the change | +4.80 ns placed, +4.55 ns routed (flow extraction) | trial 6, pass 1 (ed5d564) |
| Hold, every corner | no negative slack | +0.049 ns (every corner and mode passes) | release (pass 5 after three repair rounds, e8eb76c) |
| Throughput | 2.0 cycles a pixel at most | 2.000 | bench workload (e2a947a and later) |
| Latency over one line | 32 cycles at most | 31 | bench workload (e2a947a and later) |
| Latency spread | 0 | 0 | bench workload (e2a947a and later) |
| Size | about 31,000 cells (an estimate), now about 91,000 from the measured count; the size check allows 93,000 logic cells | 91,342 logic cells, size check passes | pass 5 (761104e) |
| Outline | frozen at 2780.16 x 1402.38 um (goal die_area_um2 at most 3,900,000) | die 2780.16 x 1402.38 um, 53.05% at floorplan, goals pass | pass 5 (761104e) |
| Macros and pins | as the floorplan section says, none north | `scripts/check_floorplan.py` PASS on the routed database | pass 5 (761104e) |
| Scan | 8 chains on clk, 1 on pclk, shift through every chain | 9 chains (723 to 726 flops, 86 on pclk), scan shift simulation PASS | pass 5 (761104e) |
| Reset from unknown state | no control output unknown | four-state simulation PASS | pass 5 (761104e) |
| Clock tree | flops within 0.5 ns, macros within 0.3 ns of their capture flops, control leaves at most 7 sinks | clk skew 0.461 ns; capture flops of `u_resolved_mem0` up to 0.328 ns and of `u_line_mem2` up to 0.311 ns from their macro's clock (miss), the others within 0.103 ns; leaves of 1 sink | release (pass 5 after three repair rounds, e8eb76c), flow extraction |
| Bench | every run passes | 15 of 15 items, with the b_P sign assertion | signoff, pass 5 (761104e) |
| Coverage | 90% of lines and branches | passes (3 of 3) | signoff, pass 5 (761104e) |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | signoff, pass 5 (761104e) |
| Equivalence | netlist equals synthesis and RTL | equiv 6 of 6; rtl passes (483 of 20,450 points on random runs) | pass 5 (761104e) |
| Dominance-rule change | at most 150 cells | 123 cells added and 0 moved on the routed fifth pass, goals pass; its own bench passes 16 of 16 items | `make eco` on pass 5 (8c30ee9) |
| Routing | no DRC marker, no antenna violation | router 0 violations, antenna check 0, routing check passes | pass 5 (761104e) |
| Electrical | slew, capacitance and fanout limits | passes, 19 of 19 items | release (pass 5 after three repair rounds, e8eb76c) |
| Static IR drop | 3% per rail, fed where the chip's TopMetal2 straps cross the pins (200 um) | 0.104% VDD, 0.124% VSS (259 points a rail); power 86.6 mW | pass 5 (761104e) |
| LVS | clean | passes, 10 of 10 (SRAMs as black boxes) | pass 5 (761104e) |
| DRC | clean | passes, 3 of 3 items, 3,098 s (SRAMs as black boxes, density not checked) | release (pass 5 after three repair rounds, e8eb76c) |

## What is closed and what is open

Closed: the specification, interface description and integration notes, the
reference model and its tests, the full-size RTL with the restructured
recurrence, carry-save dot products and a placed slack within 5% of the
period, the RTL freeze, the testbench with its three figures, the constraints
for both modes, the flow to GDS and hand-off views with the floorplan, pin,
grid, scan, clock-tree, resolved-gap, global-route and routed repair scripts,
five routed passes with sign-off runs, the routed repair on sign-off's own
parasitics, the wire RC fitted to a routed extraction, the scan shift and
four-state simulations, and the trial synthesis of the dominance-rule change.

Open:

- The own clock-tree check misses by up to 0.028 ns: the capture flops of
  `u_resolved_mem0` and `u_line_mem2` are 0.328 and 0.311 ns before their
  macro's clock on the routed database (target 0.3). After the tree they were
  within 0.165 ns; the routed clock wires moved them. clk skew is 0.461 ns.
- ECO revision: SIGNOFF FAIL only on `record` (no row for mpi_engine_eco in
  `runs/signoff.csv`); a run with `--record` from the patched copy is the next step.
- The release database took the routed repair stage three times (the stage of
  761104e twice, then that of 44a84bf). A rebuild from the committed flow runs
  the stage once, with the script of 44a84bf, and has not been run.
- The flow's SDC times `scan_out[8]` against a 5 ns output budget that only the
  flow reads, so the routed repair stage's own setup figure shows it negative
  after its hold delay cells. Sign-off bounds that port at 8 ns in func mode
  and times it at 40 ns in shift mode.
- The design is about three times the planned cell estimate (91,342 logic
  cells), within the size check. The candidates count stays at 3 (run record
  "Sizing: NUM_CANDIDATES", now measured at 2 and 4).
- One mutant survivor: the Booth digit over bits 11 to 9 of b_P in lane 0's
  n_L + n_P. An RTL assertion now checks on every bench run that b_P is not
  negative where a partner exists, which is why the mutant cannot change an
  output. The survivor stays listed, and the gate-level runs do not carry the
  assertion.
- The core's Metal5 straps are tied to TopMetal1 only, not to the rails,
  because both run east-west.
- The partner choice ignores L (the specification, section Known limitations),
  kept as a failing model test.
- The dominance-rule change has its own bench, cases and sign-off
  configuration (`make eco-test`), and `make eco` applies it to the routed
  base database. Its net search now works at each outcome register's input
  cone and checks the whole edit against the patched synthesis. On the fifth
  pass it added 123 cells and moved none, and its sign-off passes 26 checks
  (bench 16 of 16, equiv, rtl, frozen, routing, lvs, goals among them). It
  fails only on the base's hold and slew misses; drc was not run on it (run
  record "Dominance rule change on the fifth pass").

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mpi_engine` |
| `tb/` | self-checking testbench (eleven runs), gate-level scan shift and four-state simulations in `tb/gate/` |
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
| `make synth floorplan place cts route gds` | the flow stage by stage into `build/flow`; each stage runs again only when the content of its inputs changed (`build/stamps`) |
| `make views` / `make eco-views` | hand-off views of a revision (GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, SDC of each mode) into `build/flow/views/handoff/base` and `build/eco/flow/views/handoff/eco` |
| `make signoff` | both revisions to GDS and views, the whole sign-off run of each side by side, then `make own-checks`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make eco-test` | the ECO revision: the sources with the patches of `eco/` in `build/eco/src`, its cases from the model with the changed rule, and the lock, design and bench checks of `signoff/mpi_engine_eco.toml` |
| `make eco` | the ECO revision's layout: `make eco-copy`, the patched copy through the flow's synthesis into `build/eco/flow` (`eco-synth`), then `flow/eco.tcl` on the routed base of `build/flow`, written as the `eco` variant of `build/eco/flow`, taken to GDS and checked against the patched synthesis by `flow/eco_cones.py` (`eco-layout`) |
| `make -f flow/flow.mk route-eco` | the routed repair stage on its own: sign-off's extraction of `build/flow`'s finished database for every corner, slew, capacitance and hold repair on it, reroute and finish, up to three rounds until one finds nothing to repair (the route stage runs it) |
| `make -f flow/flow.mk recurrence` | setup slack of each stage of the solver's recurrence, on the placed database or, with `RECURRENCE_ODB` and `RECURRENCE_SPEF`, on a routed one |
| `make -f flow/flow.mk calibrate-rc correlation RC_RUN=...` | fits the estimate's wire RC to sign-off's slow extraction of the routed database in `build/flow` and writes `flow/layer_rc.tcl`, then times sign-off's worst endpoints at every stage |
| `make own-checks` | floorplan check on the routed database, clock-tree insertion, skew and leaf fanout, IR feed points, scan shift and four-state simulations of the final netlist; for the ECO revision the frozen-base check (SRAM places and supply wiring against the base), floorplan, clock tree, scan shift and four-state simulations |

`build/` is where every run writes. CI calls `.ci/run`, which installs
pytest and runs `make ci`.
