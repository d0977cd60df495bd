# Oxblood-MPI: mixed-pixel correction and depth engine

`mpi_engine` is the mixed-pixel interference correction and depth block of an
iToF depth processor, in IHP SG13G2 at 115 MHz. It takes one 52-bit I/Q
phasor pair per two cycles from the sensor receiver on its west edge, finds
pixels that straddle a depth edge, replaces a mixed return by the phasor of
the surface that dominates it, and sends 16-bit depth, 8-bit confidence and
a 2-bit class to the depth post-filter on its east edge. It is one flat level
with six 512x64 SRAM macros (line store and resolved-row store) and an APB
register file on its own clock.

![routed layout](runs/pass3_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), what the
chip must provide is in [doc/integration.rst](doc/integration.rst), and the
review findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

**Status: routed three times, not signed off.** The RTL was frozen at e2a947a
(the specification says so in its opening), and two changes since cite the
reports that called for them. The third full pass took the head's RTL to GDS
and through sign-off; drc, run on its own, passes (run record "Third full
pass"). Setup misses by 0.54 ns in lane 1's shift stage,
hold by 0.064 ns at one macro input at the fast corner, and 32 macro
data-output pins carry more than their 64 fF limit. Every failing item stands
in `signoff/pending` with its figure and cause.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.695 ns with OCV and 260 ps; placed WNS no worse than -0.43 ns (5% of the period), routed slack positive | placed -0.192 ns (trial 10, 21 endpoints) and -0.13 ns (pass 3); routed -0.542 ns, 94 endpoints, all in lane 1's shift stage | trial 10, pass 3 (e628318) |
| Recurrence, decision cycle | fits one cycle, 3 ns reserve for the change | +4.80 ns placed, +4.55 ns routed (flow extraction) | trial 6, pass 1 (ed5d564) |
| Hold, every corner | no negative slack | slow passes; -0.064 ns (fast) and -0.004 ns (typical) at `u_resolved_mem1` A_WEN, 6 endpoints | pass 3 (e628318) |
| Throughput | 2.0 cycles a pixel at most | 2.000 | bench workload (e2a947a and later) |
| Latency over one line | 32 cycles at most | 31 | bench workload (e2a947a and later) |
| Latency spread | 0 | 0 | bench workload (e2a947a and later) |
| Size | about 31,000 cells (an estimate); the size check allows 93,000 logic cells | 90,697 logic cells, size check passes | pass 3 synthesis (e628318) |
| Outline | 2:1, 53% utilization at floorplan | die 2780.16 x 1402.38 um | pass 3 (e628318) |
| Macros and pins | as the floorplan section says, none north | `scripts/check_floorplan.py` PASS on the routed database | pass 3 (e628318) |
| Scan | 8 chains on clk, 1 on pclk, shift through every chain | 9 chains (728 to 736 flops, 86 on pclk), scan shift simulation PASS | pass 3 (e628318) |
| Reset from unknown state | no control output unknown | four-state simulation PASS | pass 3 (e628318) |
| Clock tree | flops within 0.5 ns, macros within 0.3 ns of their capture flops, control leaves at most 7 sinks | clk skew 0.659 ns (miss); capture flops of `u_resolved_mem1` up to 0.785 ns and of `u_line_mem3` up to 0.375 ns off (miss), the other macros within 0.22 ns; leaves of 1 sink | pass 3 (e628318) |
| Bench | every run passes | 15 of 15 items | signoff (e2a947a and later, pass 3) |
| Coverage | 90% of lines and branches | passes (3 of 3) | signoff (e2a947a and later) |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | signoff mutants (b1775d9) |
| Equivalence | netlist equals synthesis and RTL | equiv 6 of 6; rtl passes (483 of 20,684 points on random runs) | pass 3 (e628318) |
| Dominance-rule change | at most 150 cells | 109 cells, measured at e0cd956 as at ed5d564; its own bench passes 16 of 16 items | trial synthesis (e0cd956) |
| Routing | no DRC marker, no antenna violation | router 0 violations, antenna check 0, routing check passes | pass 3 (e628318) |
| Electrical | slew, capacitance and fanout limits | 5 slew and 32 capacitance pins over at the slow corner, on the data outputs of `u_resolved_mem1` and three line-store macros and two of their inputs | pass 3 (e628318) |
| Static IR drop | 3% per rail, fed where the chip's TopMetal2 straps cross the pins (200 um) | 0.094% VDD, 0.096% VSS (fed at 259 points a rail) | pass 3 (e628318) |
| LVS | clean | passes, 10 of 10 (SRAMs as black boxes) | pass 3 (e628318) |
| DRC | clean | passes, main and extra decks 0 errors (SRAMs as black boxes, density not checked) | pass 3 (e628318) |

## What is closed and what is open

Closed: the specification, interface description and integration notes, the
reference model and its tests, the full-size RTL with the restructured
recurrence, carry-save dot products and a placed slack within 5% of the
period, the RTL freeze, the testbench with its three figures, the constraints
for both modes, the flow to GDS and hand-off views with the floorplan, pin,
grid, scan, clock-tree, resolved-gap, global-route and routed repair scripts,
three routed passes with sign-off runs, the scan shift and four-state simulations, and the trial
synthesis of the dominance-rule change.

Open:

- Setup misses by 0.542 ns routed (94 endpoints), all in lane 1's shift
  stage: the decision's choice selects the dot-product pair, which a ripple
  adder completes before the shift. The placed estimate had 0.13 ns of it.
- Electrical: 32 data-output pins of `u_resolved_mem1` and of three
  line-store macros carry up to 102 fF against 64, and two address pins of
  `u_resolved_mem1` and one write enable have up to 0.866 ns of slew. The
  routed repair stage does no slew or capacitance repair.
- Hold misses by 0.064 ns at the fast corner on `u_resolved_mem1` A_WEN,
  where the routed repair stage reported +0.030 ns.
- Clock skew on clk is 0.659 ns against 0.5, and the capture flops of
  `u_resolved_mem1` and `u_line_mem3` are up to 0.785 and 0.375 ns from their
  macro's clock against 0.3.
- The design is about three times the planned cell estimate (90,697 logic
  cells), within the size check. The candidates count stays at 3, because 2
  would remove most of the correction (run record "Sizing: NUM_CANDIDATES").
- One mutant survivor: the Booth digit over bits 11 to 9 of b_P in lane 0's
  n_L + n_P. b_P is never negative when a partner exists, so the mutant cannot
  change an output; a probe that corrupts the sum whenever that bit is set
  passes the bench. This is a reading with a probe, not a proof.
- The core's Metal5 straps are tied to TopMetal1 only, not to the rails,
  because both run east-west.
- The partner choice ignores L (the specification, section Known limitations),
  kept as a failing model test.
- The dominance-rule change has its own bench, cases and sign-off
  configuration (`make eco-test`), and `make eco` applies it to the routed
  base database (123 cells added, 0 moved on the third pass). On the second
  pass equiv and rtl passed; on the third pass equiv fails on one register,
  `u_solver.left_partner_wins`, which the script leaves on the old rule, and
  frozen, placement and structure pass (run record "Third full pass"). Its
  rtl, routing, bench, lvs and drc were not run on the third pass.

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
| `make synth floorplan place route gds views` | the flow stage by stage into `build/flow` |
| `make signoff` | the flow to GDS and views, a whole sign-off run, then `make own-checks` |
| `make eco-test` | the ECO revision: the sources with the patches of `eco/` in `build/eco/src`, its cases from the model with the changed rule, and the lock, design and bench checks of `signoff/mpi_engine_eco.toml` |
| `make eco` | the ECO revision's layout: `make eco-copy`, the patched copy through the flow's synthesis into `build/eco/flow` (`eco-synth`), then `flow/eco.tcl` on the routed base of `build/flow`, written as the `eco` variant of `build/eco/flow` and taken to GDS (`eco-layout`) |
| `make own-checks` | floorplan check on the routed database, clock-tree insertion, skew and leaf fanout, IR feed points, scan shift and four-state simulations of the final netlist |

`build/` is where every run writes. CI calls `.ci/run`, which installs
pytest and runs `make ci`.
