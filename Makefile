# mpi_engine: model, bench, flow and sign-off
SIGNOFF := signoff run signoff/mpi_engine.toml
FLOW := $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: ci test model-test cases synth floorplan place early check-floorplan picture signoff

# CI entry point
ci: model-test test place early check-floorplan

model-test:
	python3 -m pytest -q model/tests

cases:
	python3 model/cases.py

test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Flow stages
synth:
	$(FLOW) synth

floorplan: synth
	$(FLOW) floorplan

place: floorplan
	$(FLOW) place

early:
	$(FLOW) early

check-floorplan:
	$(FLOW) check

picture:
	$(FLOW) picture

# Whole sign-off run; the flow ends at placement for now, so the layout checks fail
signoff: place
	$(SIGNOFF)
