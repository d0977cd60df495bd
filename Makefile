# mpi_engine: model, bench, flow and sign-off
SIGNOFF := signoff run signoff/mpi_engine.toml
FLOW := $(MAKE) --no-print-directory -f flow/flow.mk
STAMPS := build/stamps

.PHONY: ci test model-test cases bench-run eco-copy eco-test eco eco-synth eco-layout eco-views synth floorplan place cts early check-floorplan picture route gds views signoff own-checks

# CI entry point
ci: model-test test place early check-floorplan

model-test:
	python3 -m pytest -q model/tests

cases:
	python3 model/cases.py

test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# One bench run on the RTL with Verilator, outside sign-off: make bench-run RUN=NAME
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
BENCH_BUILD := build/bench
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
RUN ?= depth_edges
bench-run:
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
	  --Mdir $(BENCH_BUILD)/obj --top-module mpi_engine_tb -o bench -Itb -Irtl \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }
	$(BENCH_BUILD)/obj/bench +verilator+seed+1 +test=$(RUN) +period_ns=8.695 > $(BENCH_BUILD)/$(RUN).log 2>&1; status=$$?; \
	  grep -m 12 -E "^ERROR|BENCH|Assertion failed" $(BENCH_BUILD)/$(RUN).log; grep -q "BENCH PASS" $(BENCH_BUILD)/$(RUN).log && test $$status -eq 0

# ECO revision: the sources in a copy with the ECO's patches, and its cases from the model
# with the changed rule. The copy's build/ is this build/, so the ECO configuration's paths
# name the same files from either root.
ECO_COPY := build/eco/src
ECO_SOURCES := Makefile design.json constraints doc eco flow model rtl scripts signoff tb tests
ECO_PATCHES := eco/left_bias.patch eco/left_bias_bench.patch

eco-copy:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -R $(ECO_SOURCES) $(ECO_COPY)/
	mkdir -p $(ECO_COPY)/runs
	cp runs/signoff.csv $(ECO_COPY)/runs/
	for file in $(ECO_PATCHES); do patch -d $(ECO_COPY) -p1 --forward --quiet < $$file || exit 1; done
	python3 $(ECO_COPY)/model/cases.py --rule left_bias $(ECO_COPY)/tests/cases
	ln -s ../.. $(ECO_COPY)/build

# The lock is judged from this root, where the locked files are; in the copy it has nothing to compare.
eco-test: eco-copy
	signoff run signoff/mpi_engine_eco.toml --only lock,design --out build/signoff/eco_lock
	cd $(ECO_COPY) && signoff run signoff/mpi_engine_eco.toml --only lock,design,bench --out build/signoff/eco_test

# ECO revision's layout: the patched copy through the flow's own synthesis into
# build/eco/flow, whose netlist the ECO configuration proves against, then the ECO
# script on this build's routed base, written there as the eco variant.
ECO_WORK_HOME := $(abspath build/eco/flow)

eco: $(STAMPS)/eco.done

# Redone when the base's finished database or the ECO's own files change
STAGE_FILES_eco := $(ECO_PATCHES) eco/left_dominant.sv flow/eco.tcl flow/eco_nets.py flow/eco_cones.py
PREVIOUS_eco := gds
$(STAMPS)/eco.inputs: $(STAMPS)/gds.done
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	$(MAKE) --no-print-directory eco-copy
	$(MAKE) --no-print-directory eco-synth eco-layout
	cp $< $@

eco-synth:
	$(MAKE) --no-print-directory -C $(ECO_COPY) -f flow/flow.mk synth WORK_HOME=$(ECO_WORK_HOME)

eco-layout:
	$(FLOW) eco ECO_WORK_HOME=$(ECO_WORK_HOME)

# Flow stages
# Each stage runs when the content of its inputs changed: build/stamps/STAGE.inputs holds
# the stage before it and the hashes of its own files, and is rewritten only when that
# differs, so a checkout laid anew over a kept build/ redoes nothing. The make recipes
# themselves (this file and flow/flow.mk) are not hashed. Synthesis reads only the source
# list of design.json, so the bench's entries there redo no stage.
STAGE_FILES_synth := $(wildcard rtl/*.sv) constraints/func.sdc flow/flow.sdc flow/decision.sdc flow/config.mk
STAGE_TEXT_synth = sources $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAGE_FILES_floorplan := flow/floorplan.py flow/pre_floorplan.tcl flow/post_floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/post_pdn.tcl flow/tracks.tcl flow/fastroute.tcl
STAGE_FILES_place := flow/post_global_place.tcl flow/post_resize.tcl flow/gap.tcl flow/capture_flops.tcl flow/spares.tcl flow/layer_rc.tcl flow/check_constraints.tcl
STAGE_FILES_cts := flow/pre_cts.tcl flow/post_cts.tcl
STAGE_FILES_route := flow/global_route.tcl flow/decap.tcl flow/pre_global_route.tcl flow/reroute.tcl flow/route_eco.tcl flow/setup_skew.tcl flow/macro_clocks.tcl flow/long_wires.tcl signoff/mpi_engine.toml
STAGE_FILES_gds :=
PREVIOUS_floorplan := synth
PREVIOUS_place := floorplan
PREVIOUS_cts := place
PREVIOUS_route := cts
PREVIOUS_gds := route

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/%.inputs $(STAMPS)/%.done
FORCE:

$(STAMPS)/%.inputs: FORCE
	@mkdir -p $(STAMPS)
	@{ $(if $(PREVIOUS_$*),cat $(STAMPS)/$(PREVIOUS_$*).done;) $(if $(STAGE_FILES_$*),sha256sum $(STAGE_FILES_$*);) $(if $(STAGE_TEXT_$*),echo '$(STAGE_TEXT_$*)';) true; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done
$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done
$(STAMPS)/cts.inputs: $(STAMPS)/place.done
$(STAMPS)/route.inputs: $(STAMPS)/cts.done
$(STAMPS)/gds.inputs: $(STAMPS)/route.done

# A stage's flow target: the route target is global and detailed routing, fill,
# finishing and the routed repair rounds; gds streams the finished database.
FLOW_TARGET_gds := finish
$(STAMPS)/%.done: $(STAMPS)/%.inputs
	$(FLOW) $(or $(FLOW_TARGET_$*),$*)
	cp $< $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
gds: $(STAMPS)/gds.done

early: place
	$(FLOW) early

check-floorplan: place
	$(FLOW) check

picture:
	$(FLOW) picture

views: gds
	$(FLOW) views

eco-views: eco
	$(FLOW) eco-views

# Whole sign-off runs of both revisions side by side, then the project's own checks of
# what signoff does not measure. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
signoff: views eco-views
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) > build/signoff_mpi_engine.log 2>&1 & base=$$!; \
	(cd $(ECO_COPY) && signoff run signoff/mpi_engine_eco.toml $(SIGNOFF_FLAGS)) > build/signoff_mpi_engine_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; \
	tail -n 1 build/signoff_mpi_engine.log build/signoff_mpi_engine_eco.log; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

own-checks:
	$(FLOW) -k check-final clock-tree power-sources gate-sims frozen-base eco-floorplan eco-clock-tree eco-gate-sims
