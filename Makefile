# Shieldbug-DCC top-level targets. Flow stages live in flow/Makefile.

SIGNOFF_CONFIG := signoff/dcc_chip.toml
THREADS ?= 4
PYTHON ?= python3

.PHONY: ci test model-test unit bench flow-place reset-x vectors signoff

ci: test bench flow-place reset-x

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

# FLOW THROUGH PLACEMENT
# Detailed placement, the floorplan check and signoff --early on the placed database.
flow-place:
	$(MAKE) -C flow ci THREADS=$(THREADS)

# FOUR-STATE RESET CHECK
# Icarus on the synthesized netlist: no output is unknown after rst_n.
reset-x: flow-place
	bash tests/xcheck/run_reset_x.sh

signoff:
	$(MAKE) -C flow place THREADS=$(THREADS)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
