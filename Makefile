# Shieldbug-DCC top-level targets. Flow stages live in flow/Makefile.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
SIGNOFF_CONFIG := signoff/dcc_chip.toml
THREADS ?= 4
PYTHON ?= python3

.DEFAULT_GOAL := ci
include mk/docs.mk
include mk/eco.mk
include mk/grade111.mk
include mk/compact.mk
include mk/compact_eco.mk
include mk/shallow.mk
include mk/shallow_flow.mk
include mk/shallow_checks.mk

.PHONY: ci test model-test unit docs-compare bench flow-place reset-x vectors signoff own-checks scan-shift clock-check \
  utilization reset-x-final layers power-ratio bench-period

# CI
# Every level's function, placement and early sign-off, as steps side by side. Mutants and coverage run on
# the newest sources only; each other revision runs its bench. Each step writes its log and wall time to
# build/ci, every step runs even after a miss, and the target fails if any did. CI_JOBS steps run at once,
# in the order listed, with the threads given to each, so a run repeats on a machine of 15 cores.
CI_JOBS ?= 9
CI_DIR := build/ci
CI_STEPS := ci-newest ci-synth-1v0 ci-place-shallow ci-place-111 ci-place-compact ci-traces ci-bench-1v2 \
  ci-bench-1v1 ci-bench-1v0 ci-period-1v0 ci-unit-shallow ci-test ci-early-1v1 ci-early-1v2 ci-place-1v0 ci-reset-x \
  ci-reset-x-shallow

# Each step runs CI_COMMAND, set for its target
define ci_step
	@mkdir -p $(CI_DIR); start=$$(date +%s); status=0; \
	{ $(CI_COMMAND); } > $(CI_DIR)/$@.log 2>&1 || status=1; \
	echo "$@: $$(( $$(date +%s) - start )) s, status $$status" | tee -a $(CI_DIR)/times.txt; exit $$status
endef

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory ci-sources || status=1; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_STEPS) || status=1; \
	for step in $(CI_STEPS); do echo "== $$step"; cat $(CI_DIR)/$$step.log; done; \
	echo "== step times"; cat $(CI_DIR)/times.txt; \
	echo "ci: $$(( $$(date +%s) - start )) s, status $$status"; exit $$status

.PHONY: ci-sources $(CI_STEPS)
ci-sources: eco-src grade-src compact-src compact-eco-src shallow-src

# Function of the newest sources: bench, mutants and coverage
ci-newest: CI_COMMAND = signoff run $(SHALLOW_CONFIG) -j 6 --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_function_shallow

ci-bench-1v2: CI_COMMAND = signoff run $(CECO_CONFIG) -j 2 --only lock,design,bench \
  --out build/signoff/ci_function_compact_eco

ci-bench-1v0: CI_COMMAND = signoff run $(SIGNOFF_CONFIG) -j 2 --only lock,design,bench --out build/signoff/ci_function

ci-bench-1v1: CI_COMMAND = signoff run $(ECO_CONFIG) -j 2 --only lock,design,bench --out build/signoff/ci_function_eco \
  && bash $(ECO_SRC)/tests/unit/run_pack_path.sh

# Revision 1.0's bench at the grade's period. Revision 1.1's runs at that period are the reference side of the
# grade's port traces, each of which must pass.
ci-period-1v0: CI_COMMAND = $(MAKE) bench-period BENCH_PERIOD_REVISIONS=1v0 THREADS=2

ci-traces: CI_COMMAND = $(MAKE) grade-traces

ci-test: CI_COMMAND = $(MAKE) test compact-eco-patch-logic

# Placement with the floorplan check, the scan stage where the level has spares, and signoff --early on the
# placed database
ci-synth-1v0: CI_COMMAND = $(MAKE) -C flow synth THREADS=1
ci-place-1v0: CI_COMMAND = $(MAKE) flow-place THREADS=3
ci-place-111: CI_COMMAND = $(MAKE) grade-flow-ci THREADS=3
ci-place-compact: CI_COMMAND = $(MAKE) compact-flow-ci THREADS=3
ci-place-shallow: CI_COMMAND = $(MAKE) shallow-flow-ci THREADS=3
ci-unit-shallow: CI_COMMAND = $(MAKE) shallow-unit

# Levels made by ECO on a released database: signoff --early on their synthesized netlists
ci-early-1v1: CI_COMMAND = $(MAKE) $(ECO_RESULTS)/1_synth.v && signoff run $(ECO_CONFIG) \
  --early $(ECO_RESULTS)/1_synth.v --out build/signoff/dcc_chip_eco.early -j 1
ci-early-1v2: CI_COMMAND = $(MAKE) compact-eco-synth THREADS=1 && signoff run $(CECO_CONFIG) \
  --early $(CECO_DIR)/synth/1_synth.v --out build/signoff/dcc_chip_compact_eco.early -j 1

ci-reset-x: CI_COMMAND = DESIGN=$(DESIGN_FILE) bash tests/xcheck/run_reset_x.sh
ci-reset-x-shallow: CI_COMMAND = NETLIST=$(CURDIR)/$(SHALLOW_RESULTS)/1_synth.v DESIGN=$(SHALLOW_DESIGN) \
  SRAM_NAME=$(SHALLOW_SRAM) BUILD_DIR=$(CURDIR)/$(SHALLOW_DIR)/xcheck bash tests/xcheck/run_reset_x.sh

ci-place-1v0 ci-reset-x: ci-synth-1v0
ci-reset-x-shallow: ci-place-shallow

$(CI_STEPS):
	$(ci_step)

test: model-test unit docs-compare

# Every figure, run and commit of the README before it was shortened, in the README or the releases note
docs-compare:
	$(PYTHON) tests/docs/compare_readme.py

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
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

# Both revisions' bench runs at another core period, each from a copy of its configuration and design file
# whose clk_core period is BENCH_PERIOD. Runs only: the mutants stay at the design file's period.
BENCH_PERIOD ?= 9.0
PERIOD_DIR := build/bench_period

BENCH_PERIOD_REVISIONS ?= 1v0 1v1

bench-period: eco-src
	@status=0; jobs=(); \
	for revision in $(BENCH_PERIOD_REVISIONS); do \
	  config=signoff/dcc_chip.toml; out=ci_bench_period; \
	  [[ $$revision == 1v1 ]] && { config=$(ECO_CONFIG); out=ci_bench_period_eco; }; \
	  $(PYTHON) tests/bench/period_config.py $$config $(BENCH_PERIOD) $(PERIOD_DIR)/$$revision || exit 1; \
	  signoff run $(PERIOD_DIR)/$$revision/bench.toml -j $(THREADS) --only design,bench --out build/signoff/$$out \
	    > build/bench_period_$$revision.log 2>&1 & jobs+=($$!); \
	done; \
	for job in $${jobs[@]}; do wait $$job || status=1; done; \
	for revision in $(BENCH_PERIOD_REVISIONS); do cat build/bench_period_$$revision.log; done; \
	exit $$status

# FLOW THROUGH PLACEMENT
# Detailed placement, the floorplan check and signoff --early on the placed database.
flow-place:
	$(MAKE) -C flow ci THREADS=$(THREADS)

# FOUR-STATE RESET CHECK
# Icarus on the synthesized netlist: no output is unknown after rst_n. Clocks from DESIGN_FILE.
DESIGN_FILE ?= design.json

reset-x: flow-place
	DESIGN=$(DESIGN_FILE) bash tests/xcheck/run_reset_x.sh

# OWN CHECKS ON THE FINAL DATABASE
# Each prints its figure and fails on a miss or when it cannot run.
FINAL := build/flow/dcc_chip
LEVEL ?= dcc_chip
FLOW_ENV := FLOW_SCRIPTS=$(CURDIR)/flow/scripts RESULTS_DIR=$(CURDIR)/$(FINAL) REPORTS_DIR=$(CURDIR)/$(FINAL)/reports \
  SDC_FUNC=$(CURDIR)/constraints/$(LEVEL).func.sdc SDC_SHIFT=$(CURDIR)/constraints/$(LEVEL).shift.sdc
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

own-checks: scan-shift clock-check utilization reset-x-final layers

scan-shift:
	bash tests/scan/run_scan_shift.sh $(FINAL)/6_final.odb $(FINAL)/reports/scan_chains.txt

# Insertion, clk_core skew (late-arrival spread and worst derated pair) and the lane skew table at both
# corners, on the extracted final layout with each corner's own SPEF
# Both corners and the slew check run even after a miss, and the target fails if any did.
clock-check:
	@status=0; for corner in slow fast; do \
	  rm -f $(FINAL)/reports/6_final_insertion_$$corner.txt $(FINAL)/reports/6_final_output_lanes_$$corner.txt; \
	  $(FLOW_ENV) STAGE=6_final CORNER=$$corner SPEF=$(CURDIR)/$(FINAL)/6_final_$$corner.spef CLOCK_CHECK=1 \
	    $(OPENROAD) flow/scripts/clock_report.tcl > $(FINAL)/logs/clock_check_$$corner.log 2>&1 \
	    || { tail -3 $(FINAL)/logs/clock_check_$$corner.log; status=1; }; \
	  cat $(FINAL)/reports/6_final_insertion_$$corner.txt $(FINAL)/reports/6_final_output_lanes_$$corner.txt \
	    || status=1; \
	done; \
	CHECK_DB=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef $(FLOW_ENV) $(OPENROAD) flow/scripts/clock_slew.tcl \
	  > $(FINAL)/logs/clock_slew.log 2>&1 || { tail -5 $(FINAL)/logs/clock_slew.log; status=1; }; \
	grep -A1 '^clock pin slew' $(FINAL)/logs/clock_slew.log || status=1; \
	exit $$status

STARTING_UTILIZATION ?= 53

utilization:
	CHECK_DB=$(FINAL)/2_floorplan.odb UTILIZATION_TARGET=$(STARTING_UTILIZATION) \
	  UTILIZATION_FIGURE=$(STARTING_UTILIZATION) $(OPENROAD) flow/scripts/utilization.tcl | grep -i utilization
	env -u UTILIZATION_TARGET CHECK_DB=$(FINAL)/6_final.odb UTILIZATION_FIGURE=$(STARTING_UTILIZATION) \
	  $(OPENROAD) flow/scripts/utilization.tcl | grep -i utilization

# Standard-cell power of the bench's idle run against its workload run on the final netlist (20% at most)
POWER_BUILD ?= build/power

power-ratio:
	$(PYTHON) tests/power/power_ratio.py $(FINAL)/6_final.odb $(FINAL)/6_final.spef --build $(POWER_BUILD) --threads 3 \
	  --design $(DESIGN_FILE)

# Signal and clock wiring on Metal1 to Metal5, beside the sign-off's routing check, which also counts the
# bond pads of the ports
layers:
	$(PYTHON) flow/scripts/check_layers.py $(FINAL)/6_final.def

reset-x-final:
	NETLIST=$(CURDIR)/$(FINAL)/6_final.v DESIGN=$(DESIGN_FILE) bash tests/xcheck/run_reset_x.sh

# FULL SIGN-OFF
# Everything from the sources to the GDS and the hand-off views, the sign-off command in both modes and the
# own checks, for revision 1.0, for the ECO of revision 1.1 on its database, for speed grade 111, for the
# compact part, for revision 1.2 made on the compact part as a metal-only change and for the shallow part.
# The grade, the compact part and the shallow part are built beside 1.0 from the start. Once 1.0 is built, its
# sign-off and own checks run while the ECO is built and signed off; once the compact part is built, the
# mapping of revision 1.2 is checked for equivalence and its metal-only stage and sign-off run beside the compact part's sign-off, in a chain of
# their own that marks in build/ when each layout is ready for its own checks. The own checks share build
# folders, so they run one after the other. The patched sources of revision 1.1, which the grade and the
# compact part copy, are written once before their flows start side by side. Every step runs even after a
# miss; the target fails if any did. Wall time goes to the log.
# Memory bound: the five sign-offs with planted faults (1.1, the grade, the compact part, revision 1.2, the
# shallow part) take one of SIGNOFF_SLOTS slots each (flow/scripts/signoff_slot.sh), and start only with
# SIGNOFF_MIN_FREE_GB of memory available. In run r27 a sign-off's main process held 6.4 to 7.8 GB and its faults item 3.6 to 4.4 GB
# more for each thread, and five sign-offs side by side on 47 GB were ended by the out-of-memory killer. In
# run r28, with two slots of 3 threads (THREADS=4), four sign-offs at once (three of r28, one release run
# beside it) left at least 5.0 GB available, and the two last sign-offs waited 4,290 and 5,400 s for a slot.
# Three slots allow the same four at once (1.0 and three others), with a higher bar to start. Revision 1.0
# has no faults item and starts as soon as its layout is built, before the others are ready. The 48 reset
# seeds of the grade, the compact part, revision 1.2 and the shallow part run as soon as each one's sign-off
# has ended. The shallow part asks for a slot as soon as its layout is built: in run r31 it waited behind the
# other levels' own checks from 00:18 to 01:12 before it asked. In r31 three slots at once with the flows of
# revision 1.2 left 2.1 GB available with 3 GB of swap in use.
SIGNOFF_OUT := build/signoff/dcc_chip
SIGNOFF_THREADS := $(shell echo $$(( ($(THREADS) * 3 + 3) / 4 )))
GRADE_THREADS := $(shell echo $$(( ($(THREADS) * 3 + 3) / 4 )))
# Revision 1.2's sign-off is ready last and has the most planted faults (17); CECO_SIGNOFF_THREADS sets its threads
CECO_SIGNOFF_THREADS ?= $(SIGNOFF_THREADS)
SIGNOFF_SLOTS ?= 3
SIGNOFF_MIN_FREE_GB ?= 16
SLOT = bash flow/scripts/signoff_slot.sh $(SIGNOFF_SLOTS) $(SIGNOFF_MIN_FREE_GB)

signoff:
	@start=$$(date +%s); status=0; \
	rm -f build/compact_flow.done build/compact_flow.failed build/compact_eco_flow.done build/compact_eco_flow.failed \
	  build/shallow_flow.done build/shallow_flow.failed; \
	$(MAKE) eco-src shallow-src || status=1; \
	$(MAKE) grade-handoff THREADS=$(GRADE_THREADS) > build/grade_flow.log 2>&1 & grade=$$!; \
	( $(MAKE) shallow-handoff THREADS=$(GRADE_THREADS) > build/shallow_flow.log 2>&1 \
	    || { touch build/shallow_flow.failed; exit 1; }; \
	  touch build/shallow_flow.done; \
	  $(SLOT) shallow-signoff $(MAKE) shallow-signoff THREADS=$(SIGNOFF_THREADS) > build/shallow_signoff_make.log 2>&1; \
	  done_status=$$?; $(MAKE) shallow-reset-seeds > build/shallow_seeds.log 2>&1 || done_status=1; \
	  exit $$done_status ) & shallow=$$!; \
	( $(MAKE) compact-handoff THREADS=$(GRADE_THREADS) > build/compact_flow.log 2>&1 \
	    || { touch build/compact_flow.failed build/compact_eco_flow.failed; exit 1; }; \
	  touch build/compact_flow.done; chain=0; \
	  ( $(SLOT) compact-signoff $(MAKE) compact-signoff THREADS=$(SIGNOFF_THREADS) > build/compact_signoff_make.log 2>&1; \
	    done_status=$$?; $(MAKE) compact-reset-seeds > build/compact_seeds.log 2>&1 || done_status=1; \
	    exit $$done_status ) & compacted=$$!; \
	  if $(MAKE) compact-eco-mapping-equiv compact-eco-handoff THREADS=$(THREADS) > build/compact_eco_flow.log 2>&1; then \
	    touch build/compact_eco_flow.done; \
	    $(SLOT) compact-eco-signoff $(MAKE) compact-eco-signoff THREADS=$(CECO_SIGNOFF_THREADS) > build/compact_eco_signoff_make.log 2>&1 || chain=1; \
	    $(MAKE) compact-eco-reset-seeds > build/compact_eco_seeds.log 2>&1 || chain=1; \
	  else touch build/compact_eco_flow.failed; chain=1; fi; \
	  wait $$compacted || chain=1; exit $$chain ) & compact=$$!; \
	$(MAKE) -C flow handoff THREADS=$(THREADS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(RECORD) > build/signoff.log 2>&1 & released=$$!; \
	$(MAKE) -k own-checks power-ratio THREADS=2 > build/own_checks.log 2>&1 & released_checks=$$!; \
	$(MAKE) eco-handoff THREADS=$(THREADS) || status=1; \
	$(SLOT) eco-signoff $(MAKE) eco-signoff THREADS=$(SIGNOFF_THREADS) > build/eco_signoff_make.log 2>&1 & eco=$$!; \
	wait $$released_checks || status=1; \
	$(MAKE) eco-own-checks THREADS=2 || status=1; \
	wait $$grade || status=1; \
	( $(SLOT) grade-signoff $(MAKE) grade-signoff THREADS=$(SIGNOFF_THREADS) > build/grade_signoff_make.log 2>&1; \
	  done_status=$$?; $(MAKE) grade-reset-seeds > build/grade_seeds.log 2>&1 || done_status=1; \
	  exit $$done_status ) & graded=$$!; \
	$(MAKE) grade-own-checks THREADS=2 || status=1; \
	until [ -e build/compact_flow.done ] || [ -e build/compact_flow.failed ]; do sleep 20; done; \
	if [ -e build/compact_flow.done ]; then $(MAKE) compact-own-checks THREADS=2 || status=1; else status=1; fi; \
	until [ -e build/compact_eco_flow.done ] || [ -e build/compact_eco_flow.failed ]; do sleep 20; done; \
	if [ -e build/compact_eco_flow.done ]; then $(MAKE) compact-eco-own-checks THREADS=2 || status=1; else status=1; fi; \
	until [ -e build/shallow_flow.done ] || [ -e build/shallow_flow.failed ]; do sleep 20; done; \
	if [ -e build/shallow_flow.done ]; then $(MAKE) shallow-own-checks THREADS=2 || status=1; else status=1; fi; \
	wait $$shallow || status=1; \
	wait $$graded || status=1; \
	wait $$compact || status=1; \
	wait $$eco || status=1; \
	wait $$released || status=1; \
	cat build/signoff.log build/own_checks.log build/eco_signoff_make.log build/grade_flow.log \
	  build/grade_signoff_make.log build/compact_flow.log build/compact_signoff_make.log \
	  build/compact_eco_flow.log build/compact_eco_signoff_make.log build/grade_seeds.log build/compact_seeds.log \
	  build/compact_eco_seeds.log build/shallow_flow.log build/shallow_signoff_make.log build/shallow_seeds.log; \
	echo "make signoff: $$(( $$(date +%s) - start )) s wall, commit $$(git rev-parse --short HEAD), status $$status"; \
	exit $$status
