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
	MPI_FUNC_SDC=$(PROJECT_ROOT)/constraints/func.sdc MPI_DECISION_SDC=$(FLOW_DIR)/decision.sdc CHECK_LIBS="$(CHECK_LIBS)" CHECK_ODB=$(RESULTS)/$(1) CHECK_SDC=$(FLOW_DIR)/flow.sdc \
	  openroad -no_splash -exit $(FLOW_DIR)/check_constraints.tcl > $(LOGS)/$(basename $(1))_flow.sdc.log 2>&1 \
	  || { tail -40 $(LOGS)/$(basename $(1))_flow.sdc.log; exit 1; }
endef

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(WORK_HOME)

export TMPDIR = /tmp

.PHONY: decap-capacitance synth floorplan place cts route route-eco route-eco-round setup-skew gap-net-names finish eco views eco-views early check check-final clock-tree clock-branches power-sources gate-sims frozen-base eco-checks eco-floorplan eco-clock-tree eco-gate-sims picture congestion-map congestion timing calibrate-rc correlation recurrence read-paths spare-map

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
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	$(ORFS) do-5_route.sdc do-finish
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk route-eco WORK_HOME=$(WORK_HOME)
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk setup-skew WORK_HOME=$(WORK_HOME)

# Renames the mouth nets of a database finished before flow/gap.tcl named them apart
# from their buffers (the third pass)
gap-net-names:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/gap_net_names.tcl RUN_LOG_NAME_STEM=6_2_gap_net_names

# Repair on the finished database with sign-off's parasitics of each corner, a stage of
# its own. Each round writes 5_4_route_eco.odb, which stands in for 5_3_fillcell.odb as
# 5_route.odb, and the database is finished again. A round that finds nothing to repair
# writes no database (5_4_route_eco.state says "clean") and ends the stage; at most
# ROUTE_ECO_ROUNDS rounds run. Release 1.0's base needed two with hold repaired to zero;
# repair to the 0.05 ns margin and the macro clocks can take more.
# Sign-off reads build/flow, so this runs only where WORK_HOME is that folder.
ROUTE_ECO_SPEF = $(WORK_HOME)/route_eco_parasitics
ROUTE_ECO_ROUNDS ?= 5
route-eco:
	test "$$(realpath $(PROJECT_ROOT)/build/flow)" = "$$(realpath $(WORK_HOME))" || { echo "route-eco: build/flow is not $(WORK_HOME)"; exit 1; }
	for round in $$(seq 1 $(ROUTE_ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk route-eco-round WORK_HOME=$(WORK_HOME) ROUND=$$round || exit 1; \
	  grep -q '^clean' $(RESULTS)/5_4_route_eco.state && break; \
	done; echo "route-eco: $$(cat $(RESULTS)/5_4_route_eco.state) after round $$round"

route-eco-round:
	rm -rf $(ROUTE_ECO_SPEF) $(RESULTS)/5_4_route_eco.odb $(RESULTS)/5_4_route_eco.state
	cd $(PROJECT_ROOT) && signoff run signoff/mpi_engine.toml --only parasitics --out $(ROUTE_ECO_SPEF) -j 4 > $(LOGS)/5_4_route_eco_parasitics_$(ROUND).log 2>&1; \
	  for corner in slow fast typ; do test -s $(ROUTE_ECO_SPEF)/parasitics/$${corner}_*.spef || { tail -20 $(LOGS)/5_4_route_eco_parasitics_$(ROUND).log; exit 1; }; done
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco_$(ROUND) CORNERS="slow fast typ" \
	  SIGNOFF_SPEF_DIR=$(ROUTE_ECO_SPEF)/parasitics ROUTE_ECO_HOLD_MARGIN=0.05 ROUTE_ECO_SETUP_MARGIN=0.1 ROUTE_ECO_ELECTRICAL_MARGIN=10
	test -s $(RESULTS)/5_4_route_eco.state
	if grep -q '^clean' $(RESULTS)/5_4_route_eco.state; then exit 0; fi; \
	  test -f $(RESULTS)/5_4_route_eco.odb && cp $(RESULTS)/5_4_route_eco.odb $(RESULTS)/5_route.odb && \
	  $(ORFS) do-5_route.sdc do-finish do-gds

# Useful skew at the setup misses that the routed repair leaves (flow/setup_skew.tcl), on
# sign-off's extraction of the finished database: a flop whose data pin misses setup,
# and whose paths out and hold keep room, captures behind clock buffers of its own. The
# stage writes no database where nothing misses, and stops where a miss cannot be mended
# so. Sign-off reads build/flow, so this runs only where WORK_HOME is that folder.
setup-skew:
	test "$$(realpath $(PROJECT_ROOT)/build/flow)" = "$$(realpath $(WORK_HOME))" || { echo "setup-skew: build/flow is not $(WORK_HOME)"; exit 1; }
	rm -rf $(ROUTE_ECO_SPEF) $(RESULTS)/5_5_setup_skew.odb
	cd $(PROJECT_ROOT) && signoff run signoff/mpi_engine.toml --only parasitics --out $(ROUTE_ECO_SPEF) -j 4 > $(LOGS)/5_5_setup_skew_parasitics.log 2>&1; \
	  for corner in slow fast typ; do test -s $(ROUTE_ECO_SPEF)/parasitics/$${corner}_*.spef || { tail -20 $(LOGS)/5_5_setup_skew_parasitics.log; exit 1; }; done
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/setup_skew.tcl RUN_LOG_NAME_STEM=5_5_setup_skew CORNERS="slow fast typ" \
	  SIGNOFF_SPEF_DIR=$(ROUTE_ECO_SPEF)/parasitics
	if test -f $(RESULTS)/5_5_setup_skew.odb; then \
	  cp $(RESULTS)/5_5_setup_skew.odb $(RESULTS)/5_route.odb && $(ORFS) do-5_route.sdc do-finish do-gds; fi

# ECO revision's layout, the eco variant of ECO_WORK_HOME, edited from this base's
# routed database. The changed dominance test is mapped on its own. Its operand nets and
# the pins where the old test enters the decision are found by function in the base
# netlist, and the edit is checked against the patched synthesis in ECO_WORK_HOME before
# the database is touched.
ECO_WORK_HOME ?= $(PROJECT_ROOT)/build/eco/flow
ECO_RESULTS = $(ECO_WORK_HOME)/results/ihp-sg13g2/mpi_engine/eco
ECO_OBJECTS = $(ECO_WORK_HOME)/objects/ihp-sg13g2/mpi_engine/eco
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO_WORK_HOME) FLOW_VARIANT=eco NUM_CORES=8

eco: $(SRAM_VIEWS)
	mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS) $(ECO_WORK_HOME)/views
	cp $(SRAM_VIEWS) $(ECO_WORK_HOME)/views/
	yosys -q -l $(ECO_OBJECTS)/left_dominant.log -p "read_verilog -sv $(PROJECT_ROOT)/eco/left_dominant.sv; synth -top left_dominant -flatten; \
	  abc -D $$(cat $(RESULTS)/clock_period.txt) -liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  opt_clean; stat; write_verilog -noattr $(ECO_OBJECTS)/left_dominant.v"
	python3 $(FLOW_DIR)/eco_nets.py --netlist $(RESULTS)/6_final.v --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --logic $(ECO_OBJECTS)/left_dominant.v --reference $(ECO_WORK_HOME)/results/ihp-sg13g2/mpi_engine/base/1_2_yosys.v \
	  --out $(ECO_OBJECTS)/eco_nets.tcl
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	ECO_BASE_ODB=$(RESULTS)/6_final.odb ECO_BASE_SDC=$(RESULTS)/6_final.sdc ECO_NETS_TCL=$(ECO_OBJECTS)/eco_nets.tcl \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	python3 $(FLOW_DIR)/eco_cones.py --base $(RESULTS)/6_final.v --patched $(ECO_WORK_HOME)/results/ihp-sg13g2/mpi_engine/base/1_2_yosys.v \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --new 'u_regs.ctrl_left_bias$$_DFF_PN0_' 'u_regs.frm_left_bias$$_DFF_PN0_' \
	  --check $(ECO_RESULTS)/6_final.v > $(ECO_OBJECTS)/eco_check.log 2>&1 \
	  || { tail -30 $(ECO_OBJECTS)/eco_check.log; exit 1; }
	tail -1 $(ECO_OBJECTS)/eco_check.log

# The ECO revision's own checks: floorplan, clock tree, scan shift and four-state reset
eco-checks: eco-floorplan eco-clock-tree eco-gate-sims

eco-floorplan:
	cd $(PROJECT_ROOT) && $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(ECO_RESULTS)/6_final.odb --synth $(RESULTS)/1_synth.odb --config $(FLOW_DIR)/config.mk

eco-clock-tree:
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk clock-tree RESULTS=$(ECO_RESULTS) CHECK_LIBS="$(CHECK_LIBS)" CHECK_MAX_CONTROL_LEAF=8

eco-gate-sims:
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk gate-sims GATE_NETLIST=$(ECO_RESULTS)/6_final.v

# SRAM placement and the supply grid's special wiring of the ECO revision against its
# base, which sign-off's frozen check does not hold
ECO_LOGS = $(ECO_WORK_HOME)/logs/ihp-sg13g2/mpi_engine/eco
frozen-base:
	mkdir -p $(ECO_LOGS)
	cd $(PROJECT_ROOT) && openroad -no_splash -exit -threads 4 -python scripts/check_frozen.py --base $(RESULTS)/6_final.odb --eco $(ECO_RESULTS)/6_final.odb \
	  > $(ECO_LOGS)/frozen_base.log 2>&1 || { tail -40 $(ECO_LOGS)/frozen_base.log; exit 1; }
	tail -1 $(ECO_LOGS)/frozen_base.log

finish:
	$(ORFS) do-gds

# Wire RC of the placement and tree-stage estimates, fitted to sign-off's slow extraction
# of this run's routed database: make -f flow/flow.mk calibrate-rc RC_RUN="third full pass (e628318)"
# Sign-off reads build/flow, so this runs only where WORK_HOME is that folder.
RC_DIR ?= $(WORK_HOME)/rc
RC_SPEF = $(RC_DIR)/parasitics/slow_1p08V_125C.spef
calibrate-rc:
	test -n "$(RC_RUN)" || { echo "calibrate-rc: name the run in RC_RUN"; exit 1; }
	test "$$(realpath $(PROJECT_ROOT)/build/flow)" = "$$(realpath $(WORK_HOME))" || { echo "calibrate-rc: build/flow is not $(WORK_HOME)"; exit 1; }
	rm -rf $(RC_DIR)/parasitics
	cd $(PROJECT_ROOT) && signoff run signoff/mpi_engine.toml --only parasitics --out $(RC_DIR) -j 4 > $(RC_DIR).log 2>&1; \
	  test -s $(RC_SPEF) || { tail -20 $(RC_DIR).log; exit 1; }
	python3 $(FLOW_DIR)/calibrate_rc.py --results $(RESULTS) --spef $(RC_SPEF) --flow-spef $(RESULTS)/6_final.spef \
	  --run "$(RC_RUN), sign-off's slow extraction of 6_final.odb" --work $(RC_DIR)/fit --out $(FLOW_DIR)/layer_rc.tcl

# Setup slack of sign-off's worst endpoints at each stage, with the kit's wire RC and with
# flow/layer_rc.tcl, one table a column in $(RC_DIR)/correlation (after calibrate-rc)
CORRELATION = $(RC_DIR)/correlation
define correlate
	CHECK_LIBS="$(CHECK_LIBS)" PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/pre_global_route.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  CORR_ODB=$(RESULTS)/$(1).odb CORR_SDC=$(RESULTS)/$(1).sdc CORR_RC=$(2) CORR_PARASITICS=$(3) CORR_CLOCK=$(4) \
	  CORR_ENDPOINTS=$(CORRELATION)/endpoints.txt CORR_OUT=$(CORRELATION)/$(5) \
	  openroad -no_splash -exit -threads 4 $(FLOW_DIR)/correlation.tcl > $(CORRELATION)/$(5).log 2>&1 \
	  || { tail -20 $(CORRELATION)/$(5).log; exit 1; }
endef
correlation:
	mkdir -p $(CORRELATION)
	tail -n +2 $(RC_DIR)/fit/paths.paths.tsv | cut -f1 > $(CORRELATION)/endpoints.txt
	$(call correlate,6_final,$(PLATFORM_DIR)/setRC.tcl,$(RC_SPEF),propagated,signoff)
	$(call correlate,6_final,$(PLATFORM_DIR)/setRC.tcl,$(RESULTS)/6_final.spef,propagated,routed)
	$(call correlate,3_place,$(PLATFORM_DIR)/setRC.tcl,placement,ideal,place_kit)
	$(call correlate,3_place,$(FLOW_DIR)/layer_rc.tcl,placement,ideal,place_fitted)
	$(call correlate,4_cts,$(PLATFORM_DIR)/setRC.tcl,placement,propagated,tree_kit)
	$(call correlate,4_cts,$(FLOW_DIR)/layer_rc.tcl,placement,propagated,tree_fitted)
	$(call correlate,5_1_grt,$(PLATFORM_DIR)/setRC.tcl,global_route,propagated,global_route_kit)
	$(call correlate,5_1_grt,$(FLOW_DIR)/layer_rc.tcl,global_route,propagated,global_route_fitted)

# Hand-off views of one revision in $(VIEWS)/handoff/REVISION: GDS, abstract LEF, netlist,
# the modes' SDC, and sign-off's parasitics and a Liberty view at each corner. eco-views
# below makes the ECO revision's. Sign-off's extraction is kept, and redone only when its
# report names another database than the revision's. The timing views read the functional
# SDC without set_driving_cell: write_timing_model would count the driver into every input
# arc, and the chip adds its own.
VIEWS_REVISION ?= base
VIEWS_RESULTS ?= $(WORK_HOME)/results/ihp-sg13g2/mpi_engine/$(VIEWS_REVISION)
VIEWS_SIGNOFF_CONFIG ?= signoff/mpi_engine.toml
VIEWS_SIGNOFF_ROOT ?= $(PROJECT_ROOT)
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF = $(abspath $(VIEWS)/handoff/$(VIEWS_REVISION))
HANDOFF_WORK = $(abspath $(VIEWS)/work/$(VIEWS_REVISION))
HANDOFF_FILES = mpi_engine.gds mpi_engine.lef mpi_engine.v mpi_engine_func.sdc mpi_engine_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),mpi_engine_$(corner).lib mpi_engine_$(corner).spef)

# Timing view of one corner (standard cells, SRAM, further settings). Each corner has a
# session of its own: with slow and fast loaded together, the base revision's fast view
# gave out_valid the slow clock-to-output (3.15 ns for 1.35).
define timing_view
	VIEWS_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(2).lib" \
	  VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(HANDOFF)/mpi_engine_$(1).spef VIEWS_SDC=$(HANDOFF_WORK)/func_views.sdc \
	  VIEWS_LIBRARY=mpi_engine_$(1) VIEWS_LIBERTY=$(HANDOFF)/mpi_engine_$(1).lib $(3) \
	  openroad -no_splash -exit -threads 4 $(FLOW_DIR)/views.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

views: $(SRAM_VIEWS)
	for file in 6_final.odb 6_final.gds 6_final.v; do test -s $(VIEWS_RESULTS)/$$file || { echo "views: no $(VIEWS_RESULTS)/$$file"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(VIEWS_RESULTS)/6_final.gds $(HANDOFF)/mpi_engine.gds
	cp $(VIEWS_RESULTS)/6_final.v $(HANDOFF)/mpi_engine.v
	! grep -qE '^ *sg13g2_(fill|decap)_' $(HANDOFF)/mpi_engine.v || { echo "views: the netlist holds fill or decap cells"; exit 1; }
	cp $(VIEWS_SIGNOFF_ROOT)/constraints/func.sdc $(HANDOFF)/mpi_engine_func.sdc
	cp $(VIEWS_SIGNOFF_ROOT)/constraints/shift.sdc $(HANDOFF)/mpi_engine_shift.sdc

	odb_hash=$$(sha256sum $(VIEWS_RESULTS)/6_final.odb | cut -d' ' -f1); \
	  if ! grep -qs $$odb_hash $(HANDOFF_WORK)/signoff/report.json; then \
	    (cd $(VIEWS_SIGNOFF_ROOT) && signoff run $(VIEWS_SIGNOFF_CONFIG) --only parasitics --out $(HANDOFF_WORK)/signoff -j 4) > $(HANDOFF_WORK)/signoff.log 2>&1; \
	  fi; \
	  grep -qs $$odb_hash $(HANDOFF_WORK)/signoff/report.json || { tail -20 $(HANDOFF_WORK)/signoff.log; echo "views: sign-off did not extract $(VIEWS_RESULTS)/6_final.odb"; exit 1; }
	for corner in $(VIEWS_CORNERS); do cp $(HANDOFF_WORK)/signoff/parasitics/$$corner.spef $(HANDOFF)/mpi_engine_$$corner.spef || exit 1; done

	grep -v '^ *set_driving_cell' $(VIEWS_SIGNOFF_ROOT)/constraints/func.sdc > $(HANDOFF_WORK)/func_views.sdc
	$(call timing_view,slow_1p08V_125C,slow_1p08V_125C,VIEWS_LEF=$(HANDOFF)/mpi_engine.lef)
	$(call timing_view,typ_1p20V_25C,typ_1p20V_25C)
	$(call timing_view,fast_1p32V_m40C,fast_1p32V_m55C)

	for file in $(HANDOFF_FILES); do test -s $(HANDOFF)/$$file || { echo "views: no $(HANDOFF)/$$file"; exit 1; }; done
	python3 $(FLOW_DIR)/check_views.py --cell mpi_engine --lef $(HANDOFF)/mpi_engine.lef --clock clk --clock pclk --output out_valid \
	  $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(HANDOFF)/mpi_engine_$(corner).lib) > $(HANDOFF_WORK)/check_views.log 2>&1; \
	  status=$$?; cat $(HANDOFF_WORK)/check_views.log; exit $$status

# The ECO revision's views, extracted by sign-off from the patched copy
ECO_COPY ?= $(PROJECT_ROOT)/build/eco/src
eco-views:
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk views WORK_HOME=$(ECO_WORK_HOME) VIEWS_REVISION=eco \
	  VIEWS_SIGNOFF_CONFIG=signoff/mpi_engine_eco.toml VIEWS_SIGNOFF_ROOT=$(ECO_COPY)

early:
	cd $(PROJECT_ROOT) && signoff run signoff/mpi_engine.toml --early $(RESULTS)/3_place.odb --out $(WORK_HOME)/early

check:
	cd $(PROJECT_ROOT) && $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --synth $(RESULTS)/1_synth.odb --config $(FLOW_DIR)/config.mk

check-final:
	cd $(PROJECT_ROOT) && $(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/6_final.odb --synth $(RESULTS)/1_synth.odb --config $(FLOW_DIR)/config.mk

CHECK_MAX_CONTROL_LEAF ?= 7
clock-tree:
	cd $(PROJECT_ROOT) && CHECK_MAX_CONTROL_LEAF=$(CHECK_MAX_CONTROL_LEAF) CHECK_LIBS="$(CHECK_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) CHECK_RC=$(FLOW_DIR)/layer_rc.tcl CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SPEF=$(RESULTS)/6_final.spef \
	  CHECK_SDC=$(PROJECT_ROOT)/constraints/func.sdc openroad -no_splash -exit scripts/check_clock_tree.tcl

# Insertion per clock and each SRAM's clock branch after the tree (placement estimate)
# and routed, on sign-off's slow extraction of the finished database:
# make -f flow/flow.mk clock-branches BRANCHES_RUN="release 1.0 (869fcfd)"
BRANCHES_SPEF ?= $(ROUTE_ECO_SPEF)
clock-branches: $(SRAM_VIEWS)
	test -n "$(BRANCHES_RUN)" || { echo "clock-branches: name the run in BRANCHES_RUN"; exit 1; }
	grep -qs $$(sha256sum $(RESULTS)/6_final.odb | cut -d' ' -f1) $(BRANCHES_SPEF)/report.json \
	  || { echo "clock-branches: $(BRANCHES_SPEF) is not sign-off's extraction of $(RESULTS)/6_final.odb"; exit 1; }
	python3 $(FLOW_DIR)/clock_branches.py --tree $(RESULTS)/4_cts.odb --routed $(RESULTS)/6_final.odb \
	  --spef $(BRANCHES_SPEF)/parasitics/slow_1p08V_125C.spef --libs $(CHECK_LIBS) --rc $(FLOW_DIR)/layer_rc.tcl \
	  --sdc $(PROJECT_ROOT)/constraints/func.sdc --run "$(BRANCHES_RUN)" --work $(WORK_HOME)/clock_branches --out $(WORK_HOME)/clock_branches.txt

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

# Capacitance of the decap cells that flow/decap.tcl inserts, from the kit's models
PDK_ROOT ?= /opt/pdk
decap-capacitance:
	rm -rf $(WORK_HOME)/decap
	mkdir -p $(WORK_HOME)/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(FLOW_DIR)/decap_capacitance.spice $(WORK_HOME)/decap/
	cd $(WORK_HOME)/decap && PDK=ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) ngspice -b decap_capacitance.spice > decap_capacitance.log 2>&1 \
	  || { tail -20 decap_capacitance.log; exit 1; }
	grep -E '^decap_[48]_ff = [0-9.e+-]+$$' $(WORK_HOME)/decap/decap_capacitance.log | grep -c . | grep -qx 2 \
	  || { echo "decap-capacitance: no figure for both cells"; tail -20 $(WORK_HOME)/decap/decap_capacitance.log; exit 1; }
	grep -E '^decap_[48]_ff' $(WORK_HOME)/decap/decap_capacitance.log

# Layout picture of a stage: make picture PICTURE_STAGE=6_final
PICTURE_STAGE ?= 3_place
picture:
	PICTURE_ODB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_DEF=$(WORK_HOME)/$(PICTURE_STAGE).def openroad -no_splash -exit $(FLOW_DIR)/picture.tcl > /dev/null
	klayout -b -rd layout=$(WORK_HOME)/$(PICTURE_STAGE).def -rd picture=$(WORK_HOME)/$(PICTURE_STAGE).png \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
	  -r $(FLOW_DIR)/picture.py

# Map and table of the spare cells on a stage's database, in runs/, e.g.
# make -f flow/flow.mk spare-map SPARE_MAP_STAGE=6_final SPARE_MAP_RUN="release 1.1 run"
SPARE_MAP_STAGE ?= 3_place
spare-map:
	test -n "$(SPARE_MAP_RUN)" || { echo "spare-map: name the run in SPARE_MAP_RUN"; exit 1; }
	cd $(PROJECT_ROOT) && $(OPENROAD_PYTHON) $(FLOW_DIR)/spare_map.py --odb $(RESULTS)/$(SPARE_MAP_STAGE).odb --run "$(SPARE_MAP_RUN)" \
	  --png runs/spare_map.png --table runs/spare_map.txt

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
	CHECK_LIBS="$(CHECK_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) TIMING_RC=$(FLOW_DIR)/layer_rc.tcl TIMING_ODB=$(RESULTS)/3_place.odb TIMING_SDC=$(RESULTS)/3_place.sdc \
	  openroad -no_splash -exit -threads 8 $(FLOW_DIR)/timing.tcl > $(WORK_HOME)/timing.rpt 2>&1
	grep -m3 "^worst slack\|^tns" $(WORK_HOME)/timing.rpt

# Setup slack of each SRAM's read path to its capture flops on a placed database, with the
# functional SDC at the slow corner, e.g. make -f flow/flow.mk read-paths READ_PATHS_ODB=<other>/3_place.odb READ_PATHS_OUT=<file>
READ_PATHS_ODB ?= $(RESULTS)/3_place.odb
READ_PATHS_OUT ?= $(WORK_HOME)/read_paths.rpt
read-paths: $(SRAM_VIEWS)
	READ_PATHS_LIBS="$(CHECK_LIBS)" READ_PATHS_ODB=$(READ_PATHS_ODB) READ_PATHS_RC=$(FLOW_DIR)/layer_rc.tcl \
	  READ_PATHS_SDC=$(PROJECT_ROOT)/constraints/func.sdc \
	  openroad -no_splash -exit -threads 4 $(FLOW_DIR)/read_paths.tcl > $(READ_PATHS_OUT) 2>&1 \
	  || { tail -20 $(READ_PATHS_OUT); exit 1; }
	grep "worst read slack" $(READ_PATHS_OUT)

# Setup slack of each stage of the solver's recurrence, with the functional SDC at the slow
# corner: placement parasitics and ideal clocks by default, or an extraction of a routed
# database with propagated clocks, e.g.
# make -f flow/flow.mk recurrence RECURRENCE_ODB=$(RESULTS)/6_final.odb RECURRENCE_SPEF=<dir>/parasitics/slow_1p08V_125C.spef
RECURRENCE_ODB ?= $(RESULTS)/3_place.odb
RECURRENCE_SPEF ?=
RECURRENCE_OUT ?= $(WORK_HOME)/recurrence.txt
recurrence: $(SRAM_VIEWS)
	rm -f $(RECURRENCE_OUT)
	RECURRENCE_LIBS="$(CHECK_LIBS)" RECURRENCE_ODB=$(RECURRENCE_ODB) RECURRENCE_SPEF=$(RECURRENCE_SPEF) RECURRENCE_RC=$(FLOW_DIR)/layer_rc.tcl \
	  RECURRENCE_SDC=$(PROJECT_ROOT)/constraints/func.sdc RECURRENCE_OUT=$(RECURRENCE_OUT) \
	  openroad -no_splash -exit -threads 4 $(FLOW_DIR)/recurrence.tcl > $(RECURRENCE_OUT).log 2>&1 \
	  || { tail -20 $(RECURRENCE_OUT).log; exit 1; }
	cat $(RECURRENCE_OUT)
