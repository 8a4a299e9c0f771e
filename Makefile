# Shieldbug-DCC top-level targets. Flow stages live in flow/Makefile.

SIGNOFF_CONFIG := signoff/dcc_chip.toml
THREADS ?= 4
PYTHON ?= python3

.PHONY: ci test model-test unit bench early floorplan-check flow-place vectors signoff

ci: test bench flow-place early floorplan-check

test: model-test unit

# MODEL AND UNIT TESTS
model-test:
	$(PYTHON) -m pytest -q tests/model

unit:
	bash tests/unit/run_pack_network.sh
	bash tests/unit/run_lane.sh
	bash tests/unit/run_link_fifo.sh
	bash tests/unit/run_cmd_decoder.sh

vectors:
	$(PYTHON) model/gen_vectors.py tests/cases/model

# SIGN-OFF, FUNCTION GROUP
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/ci_function

# FLOW THROUGH GLOBAL PLACEMENT
flow-place:
	$(MAKE) -C flow ci THREADS=$(THREADS)

early: flow-place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early build/flow/dcc_chip/3_place.odb --out build/signoff/ci_early

floorplan-check: flow-place
	$(MAKE) -C flow check_floorplan

signoff:
	$(MAKE) -C flow all THREADS=$(THREADS)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
