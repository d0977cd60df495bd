include = ["signoff/mpi_engine.limits.toml", "signoff/mpi_engine.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/mpi_engine/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mpi_engine/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mpi_engine/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
