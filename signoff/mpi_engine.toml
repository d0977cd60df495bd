include = "signoff/mpi_engine.limits.toml"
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
