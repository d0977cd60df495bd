# mpi_engine: model, bench, flow and sign-off
SIGNOFF := signoff run signoff/mpi_engine.toml
FLOW := $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: ci test model-test cases synth floorplan place early check-floorplan picture route gds views signoff own-checks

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

route: place
	$(FLOW) cts route

gds: route
	$(FLOW) finish

views: gds
	$(FLOW) views

# Whole sign-off run, then the project's own checks of what signoff does not measure
signoff: views
	$(SIGNOFF); status=$$?; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

own-checks:
	$(FLOW) -k check-final clock-tree power-sources gate-sims
