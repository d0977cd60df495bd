include = ["signoff/mpi_engine_eco.limits.toml", "signoff/mpi_engine.power.toml"]
design = "design.json"
patience = 4

# Run from the patched copy (make eco-test), whose build/ is the project's build/.
# The ECO script edits the base revision's routed database into the eco variant; the
# synthesised netlist is the patched RTL through the flow's own synthesis.
[files]
synth = "build/eco/flow/results/ihp-sg13g2/mpi_engine/base/1_2_yosys.v"
odb = "build/eco/flow/results/ihp-sg13g2/mpi_engine/eco/6_final.odb"
gds = "build/eco/flow/results/ihp-sg13g2/mpi_engine/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Frozen base
# The SRAM placement has no keep item of its own: placement would also freeze the cells
# that the ECO may move. Metal5 carries straps and signals, so only TopMetal1 is held.
[frozen]
start = "build/flow/results/ihp-sg13g2/mpi_engine/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
except = ["u_regs.ctrl_left_bias*", "u_regs.frm_left_bias*"]
reason = "the statement of work freezes pins, clock tree and power grid; TopMetal1 and its vias carry only the grid. The two added flops join existing leaves of the control register's and the frame copy's clock gates, so they are new sinks of an unchanged tree"

# Size of the change
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops after the floorplan and stitches the chains after global placement; the RTL ties scan_out low"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and the byte offset within a word is ignored (Interface of mpi_engine, section Registers)"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets, asserted at once and released through a two-flop reset synchronizer on their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.br_req", "u_regs.core_ack", "u_regs.core_ready"]
reason = "four-phase request and acknowledge of the register crossing, and the core's reset state, each a level into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.br_addr", "u_bridge.br_wdata", "u_bridge.br_write"]
reason = "held by the bridge from before it raises br_req until it sees core_ack, so stable whenever the core samples them after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_error"]
reason = "held by the core from before it raises core_ack until br_req falls, so stable whenever the bridge samples them after its acknowledge synchronizer"
