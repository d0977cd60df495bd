# Stage targets for mpi_engine: make -f flow/flow.mk synth floorplan place early check
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(PROJECT_ROOT)/build/flow
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/mpi_engine/base
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/mpi_engine/base
OPENROAD_PYTHON = openroad -no_splash -exit -threads 8 -python
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(WORK_HOME)/views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
# The flow's SDC on a stage's database: names that match nothing and check_setup.
# Sign-off judges its own modes.
define check_constraints
	MPI_FUNC_SDC=$(PROJECT_ROOT)/constraints/func.sdc CHECK_LIBS="$(CHECK_LIBS)" CHECK_ODB=$(RESULTS)/$(1) CHECK_SDC=$(FLOW_DIR)/flow.sdc \
	  openroad -no_splash -exit $(FLOW_DIR)/check_constraints.tcl > $(LOGS)/$(basename $(1))_flow.sdc.log 2>&1 \
	  || { tail -40 $(LOGS)/$(basename $(1))_flow.sdc.log; exit 1; }
endef

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(WORK_HOME)

export TMPDIR = /tmp

.PHONY: synth floorplan place cts route route-eco gap-net-names finish eco views early check check-final clock-tree power-sources gate-sims picture congestion-map congestion timing

# SRAM views
# The kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, which stops the
# resizer (RSZ-0169). Its load tables end at 0.064 pF, so the copies use that.
VIEWS = $(WORK_HOME)/views
SRAM_VIEWS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

$(VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(VIEWS)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

synth: $(SRAM_VIEWS)
	$(ORFS) synth

floorplan:
	$(call check_constraints,1_synth.odb)
	$(ORFS) do-2_1_floorplan
	$(OPENROAD_PYTHON) $(FLOW_DIR)/floorplan.py place $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb > $(LOGS)/2_2_floorplan_macro.log 2>&1 || (tail -20 $(LOGS)/2_2_floorplan_macro.log; exit 1)
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

place:
	$(ORFS) do-place
	$(call check_constraints,3_place.odb)

cts:
	$(ORFS) do-cts

route:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk route-eco WORK_HOME=$(WORK_HOME)

# Renames the mouth nets of a database finished before flow/gap.tcl named them apart
# from their buffers (the third pass)
gap-net-names:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/gap_net_names.tcl RUN_LOG_NAME_STEM=6_2_gap_net_names

# Repair on the extracted routed database, a stage of its own after fill. It writes
# 5_4_route_eco.odb, which stands in for 5_3_fillcell.odb as 5_route.odb.
route-eco:
	rm -f $(RESULTS)/5_4_route_eco.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco
	test -f $(RESULTS)/5_4_route_eco.odb
	cp $(RESULTS)/5_4_route_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) do-5_route.sdc

# ECO revision's layout, the eco variant of ECO_WORK_HOME, edited from this base's
# routed database. The changed outcome bit is mapped on its own, and the nets that it
# replaces are found by function in the base netlist.
ECO_WORK_HOME ?= $(PROJECT_ROOT)/build/eco/flow
ECO_RESULTS = $(ECO_WORK_HOME)/results/ihp-sg13g2/mpi_engine/eco
ECO_OBJECTS = $(ECO_WORK_HOME)/objects/ihp-sg13g2/mpi_engine/eco
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO_WORK_HOME) FLOW_VARIANT=eco NUM_CORES=4

eco: $(SRAM_VIEWS)
	mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS) $(ECO_WORK_HOME)/views
	cp $(SRAM_VIEWS) $(ECO_WORK_HOME)/views/
	yosys -q -l $(ECO_OBJECTS)/left_dominant.log -p "read_verilog -sv $(PROJECT_ROOT)/eco/left_dominant.sv; synth -top left_dominant -flatten; \
	  abc -D $$(cat $(RESULTS)/clock_period.txt) -liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  opt_clean; stat; write_verilog -noattr $(ECO_OBJECTS)/left_dominant.v"
	python3 $(FLOW_DIR)/eco_nets.py --netlist $(RESULTS)/6_final.v --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --logic $(ECO_OBJECTS)/left_dominant.v --out $(ECO_OBJECTS)/eco_nets.tcl
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	ECO_BASE_ODB=$(RESULTS)/6_final.odb ECO_BASE_SDC=$(RESULTS)/6_final.sdc ECO_NETS_TCL=$(ECO_OBJECTS)/eco_nets.tcl \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

finish:
	$(ORFS) do-finish do-gds

# Hand-off views, one corner a session: with several corners loaded the fast view gets
# the slow corner's clock-to-output.
views:
	for corner in slow typ fast; do $(ORFS) do-generate_abstract CORNERS=$$corner || exit 1; done

early:
	cd $(PROJECT_ROOT) && signoff run signoff/mpi_engine.toml --early $(RESULTS)/3_place.odb --out $(WORK_HOME)/early

check:
	cd $(PROJECT_ROOT) && $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --synth $(RESULTS)/1_synth.odb --config $(FLOW_DIR)/config.mk

check-final:
	cd $(PROJECT_ROOT) && $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/6_final.odb --synth $(RESULTS)/1_synth.odb --config $(FLOW_DIR)/config.mk

clock-tree:
	cd $(PROJECT_ROOT) && CHECK_LIBS="$(CHECK_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SPEF=$(RESULTS)/6_final.spef \
	  CHECK_SDC=$(PROJECT_ROOT)/constraints/func.sdc openroad -no_splash -exit scripts/check_clock_tree.tcl

# Scan shift through every chain and four-state reset, on the final netlist
GATE_NETLIST ?= $(RESULTS)/6_final.v
gate-sims:
	cd $(PROJECT_ROOT) && python3 tb/gate/run_gate.py scan $(GATE_NETLIST) && python3 tb/gate/run_gate.py fourstate $(GATE_NETLIST)

# The committed feed points must match the routed grid.
POWER_SOURCES = $(PROJECT_ROOT)/signoff/mpi_engine.power.toml
STRAP_PITCH = 200
power-sources:
	cd $(PROJECT_ROOT) && $(OPENROAD_PYTHON) scripts/power_sources.py --odb $(RESULTS)/6_final.odb --pitch $(STRAP_PITCH) --out $(WORK_HOME)/power.toml
	diff -q $(WORK_HOME)/power.toml $(POWER_SOURCES) || { echo "signoff/mpi_engine.power.toml is stale: copy $(WORK_HOME)/power.toml"; exit 1; }

# Layout picture of a stage: make picture PICTURE_STAGE=6_final
PICTURE_STAGE ?= 3_place
picture:
	PICTURE_ODB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_DEF=$(WORK_HOME)/$(PICTURE_STAGE).def openroad -no_splash -exit $(FLOW_DIR)/picture.tcl > /dev/null
	klayout -b -rd layout=$(WORK_HOME)/$(PICTURE_STAGE).def -rd picture=$(WORK_HOME)/$(PICTURE_STAGE).png \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
	  -r $(FLOW_DIR)/picture.py

# Overflow cells of the last global route over the placed layout
congestion-map:
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_DEF=$(WORK_HOME)/3_place.def openroad -no_splash -exit $(FLOW_DIR)/picture.tcl > /dev/null
	klayout -b -rd layout=$(WORK_HOME)/3_place.def -rd picture=$(WORK_HOME)/congestion.png -rd report=$(WORK_HOME)/reports/ihp-sg13g2/mpi_engine/base/congestion.rpt \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
	  -r $(FLOW_DIR)/congestion_map.py

congestion:
	CONGESTION_ODB=$(RESULTS)/3_place.odb CONGESTION_REPORT=$(WORK_HOME)/congestion.rpt FLOW_DIR=$(FLOW_DIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -no_splash -exit -threads 8 $(FLOW_DIR)/congestion.tcl > $(WORK_HOME)/congestion.log 2>&1
	grep -A14 "Final congestion report" $(WORK_HOME)/congestion.log

timing:
	CHECK_LIBS="$(CHECK_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) TIMING_ODB=$(RESULTS)/3_place.odb TIMING_SDC=$(RESULTS)/3_place.sdc \
	  openroad -no_splash -exit -threads 8 $(FLOW_DIR)/timing.tcl > $(WORK_HOME)/timing.rpt 2>&1
	grep -m3 "^worst slack\|^tns" $(WORK_HOME)/timing.rpt
