# Oxblood-MPI: mixed-pixel correction and depth engine

`mpi_engine` is the mixed-pixel interference correction and depth block of an
iToF depth processor, in IHP SG13G2 at 115 MHz. It takes one 52-bit I/Q
phasor pair per two cycles from the sensor receiver on its west edge, finds
pixels that straddle a depth edge, replaces a mixed return by the phasor of
the surface that dominates it, and sends 16-bit depth, 8-bit confidence and
a 2-bit class to the depth post-filter on its east edge. It is one flat level
with six 512x64 SRAM macros (line store and resolved-row store) and an APB
register file on its own clock.

![routed layout](runs/pass1_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), what the
chip must provide is in [doc/integration.rst](doc/integration.rst), and the
review findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

**Status: routed once, not signed off.** The design has been routed to GDS
and taken through one whole sign-off run (run record "First full pass").
Setup timing still misses by about 1.9 ns in the solver, and electrical,
hold and clock-slew items fail, so the RTL is not frozen yet. Every failing
item stands in `signoff/pending` with its figure and cause.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.695 ns with OCV and 260 ps; placed WNS no worse than -0.43 ns, routed slack positive | placed -2.030 ns (TNS -85.3); routed -1.936 ns, 156 endpoints | trial 6, pass 1 (ed5d564) |
| Recurrence, decision cycle | fits one cycle, 3 ns reserve for the change | +4.80 ns placed, +4.55 ns routed (flow extraction) | trial 6, pass 1 (ed5d564) |
| Hold, every corner | no negative slack | -0.332 ns (slow), -0.202 ns (fast) at the line-store macro inputs | pass 1 (ed5d564) |
| Throughput | 2.0 cycles a pixel at most | 2.000 | bench workload (ed5d564 and later) |
| Latency over one line | 32 cycles at most | 31 | bench workload (ed5d564 and later) |
| Latency spread | 0 | 0 | bench workload (ed5d564 and later) |
| Size | about 31,000 cells (an estimate); the size check allows 93,000 logic cells | 78,406 logic cells | pass 1 synthesis (ed5d564) |
| Outline | 2:1, 53% utilization at floorplan | die 2689.44 x 1357.02 um, 53.02% at floorplan | pass 1 (ed5d564) |
| Macros and pins | as the floorplan section says, none north | `scripts/check_floorplan.py` PASS on the routed database | pass 1 (ed5d564) |
| Scan | 8 chains on clk, 1 on pclk, shift through every chain | 9 chains (643 x 6, 645, 638, 86 flops), scan shift simulation PASS | pass 1 (ed5d564) |
| Reset from unknown state | no control output unknown | four-state simulation PASS | pass 1 (ed5d564) |
| Clock tree | flops within 0.5 ns, macros within 0.3 ns of their capture flops, control leaves at most 7 sinks | clk skew 0.690 ns (miss), macros within 0.191 ns, leaves of 1 sink | pass 1 (ed5d564) |
| Bench | every run passes | 11 of 11 runs pass | signoff (ed5d564 and later) |
| Coverage | 90% of lines and branches | 100% and 100% | signoff (ed5d564 and later) |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | signoff mutants with the later cases |
| Equivalence | netlist equals synthesis | equiv 6 of 6 | pass 1 (ed5d564) |
| Dominance-rule change | at most 150 cells | about 109 cells | trial synthesis (ed5d564) |
| Routing | no DRC marker, no antenna violation | router 0 violations, antenna check 0 | pass 1 (ed5d564) |
| Electrical | slew, capacitance and fanout limits | 78 slew and 17 capacitance pins over at the slow corner | pass 1 (ed5d564) |
| Static IR drop | 3% per rail, fed where the chip's TopMetal2 straps cross the pins (200 um) | 0.09% VDD, 0.10% VSS | pass 1 (ed5d564) |
| LVS | clean | passes (SRAMs as black boxes) | pass 1 (ed5d564) |
| DRC | clean | not finished in pass 1: front-end, well and five extra decks 0 errors, metal deck unchecked | pass 1 (ed5d564) |

## What is closed and what is open

Closed: the specification, interface description and integration notes, the
reference model and its tests, the full-size RTL with the restructured
recurrence and a decision cycle with more than 3 ns to spare, the testbench
with its three figures, the constraints for both modes, the flow to GDS and
hand-off views with the floorplan, pin, grid, scan, clock-tree and
global-route scripts, the scan shift and four-state simulations, and the
trial synthesis of the dominance-rule change.

Open:

- Setup misses by 2.030 ns placed and 1.936 ns routed. The misses are the
  solver lane's first stage (dot products and the scale shift in one
  cycle), the products of the pixel above and the lane's four-term sums
  (run records "Trial 6" and "First full pass").
- Electrical, hold and clock-slew misses at the resolved stack and the
  line-store macros, because the flow does no repair at global route. A
  routed ECO stage is the planned fix.
- Global routing leaves 87 overflows at the mouth of the resolved stack's
  gap, which the detailed router clears.
- Clock skew on clk is 0.690 ns against the 0.5 ns target.
- The rtl check fails on constant register bits of the depth unit that
  synthesis removes.
- DRC of the routed GDS did not finish within the first full pass (the metal
  deck is unchecked).
- The RTL is not frozen, because the setup misses need RTL work.
- The design is about two and a half times the planned cell estimate. The
  candidates count stays at 3, because 2 would remove most of the correction
  (run record "Sizing: NUM_CANDIDATES").
- One mutant survivor: bit 23 of G_LP squared, which no input reaches
  (|G_LP| is at most 2048). This is a reading, not a proof.
- The core power grid has no Metal5 straps (only over the SRAMs), because
  every attempt left rails unconnected (PDN-0179). The specification (section
  Power grid) asks for sparse Metal5 straps over the channel.
- The partner choice ignores L (the specification, section Known limitations),
  kept as a failing model test.
- The dominance-rule change's own bench, expected outputs and sign-off
  configuration are not done.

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
| `signoff/` | sign-off configuration and the specification's limits |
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
| `make own-checks` | floorplan check on the routed database, clock-tree insertion, skew and leaf fanout, IR feed points, scan shift and four-state simulations of the final netlist |

`build/` is where every run writes. CI calls `.ci/run`, which installs
pytest and runs `make ci`.
