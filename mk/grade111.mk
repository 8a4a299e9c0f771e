# SPEED GRADE 111
# The function of revision 1.1 with clk_core and the forwarded clocks at 9.0 ns, built in full by the flow of
# revision 1.0 into its own folder. The sources are rtl/ with the patches of revision 1.1 and the grade's own
# timing patch, applied to a copy.
GRADE_DIR := build/grade111
GRADE_SRC := $(GRADE_DIR)/src
GRADE_RESULTS := $(GRADE_DIR)/flow
GRADE_CONFIG := signoff/dcc_chip_111.toml
GRADE_DESIGN := grade111/design.json
GRADE_SIGNOFF_OUT := build/signoff/dcc_chip_111
GRADE_PATCHES := eco/rtl.patch eco/bench.patch $(wildcard grade111/rtl.patch)
GRADE_FLOW := $(MAKE) -C flow LEVEL=dcc_chip_111 DESIGN_FILE=$(CURDIR)/$(GRADE_DESIGN) \
  RESULTS_DIR=$(CURDIR)/$(GRADE_RESULTS) EARLY_DIR=$(CURDIR)/build/signoff_early_111 \
  HANDOFF_DIR=$(CURDIR)/$(GRADE_DIR)/handoff

.PHONY: grade-src grade-bench grade-place grade-flow-ci grade-handoff grade-signoff grade-own-checks

# PATCHED SOURCES
# The bench's model run reads its vectors from the copy of revision 1.1 (eco/bench.patch names that folder).
grade-src: $(GRADE_SRC)/patched eco-src

$(GRADE_SRC)/patched: $(GRADE_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh tests/unit/*) $(GRADE_DESIGN)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb tests model $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Bench at 9.0 ns, mutants, coverage and the unit test of the packing path
grade-bench: grade-src
	signoff run $(GRADE_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_111
	bash $(GRADE_SRC)/tests/unit/run_pack_path.sh

# FLOW
# Placement, the floorplan and scan plan check and signoff --early on the placed database
grade-place: grade-src
	$(GRADE_FLOW) place place_report THREADS=$(THREADS)

grade-flow-ci: grade-src
	$(GRADE_FLOW) ci THREADS=$(THREADS)

grade-handoff: grade-src
	$(GRADE_FLOW) handoff THREADS=$(THREADS)

grade-signoff:
	signoff run $(GRADE_CONFIG) -j $(THREADS) --out $(GRADE_SIGNOFF_OUT) $(RECORD) | tee build/signoff_111.log

# Own checks on the grade's database, in the same recipes as for revision 1.0
grade-own-checks:
	$(MAKE) -k own-checks power-ratio THREADS=$(THREADS) FINAL=$(GRADE_RESULTS) POWER_BUILD=$(GRADE_DIR)/power \
	  DESIGN_FILE=$(GRADE_DESIGN) LEVEL=dcc_chip_111

# PORT TRACES
# The grade's RTL against that of revision 1.1, both at the grade's period, over every bench run: the timing
# patch must leave every output port equal in every cycle. The bad inputs must each be seen to differ on the
# port that they delay by a cycle. They run side by side once the comparison has ended, on 1.1's bench build
# and runs from it.
.PHONY: grade-traces
grade-traces: grade-src
	@status=0; \
	TRACE_BUILD_JOBS=2 TRACE_RUN_JOBS=4 bash tests/trace/compare_traces.sh eco/design.json $(GRADE_DESIGN) \
	  build/trace > build/trace.log 2>&1 || status=1; \
	jobs=(); for bad in late_port late_cmd_phase; do \
	  TRACE_BUILD_JOBS=2 TRACE_RUN_JOBS=2 bash tests/trace/compare_traces.sh --bad-input tests/cases/trace/$$bad.patch \
	    --reference-from build/trace/reference eco/design.json $(GRADE_DESIGN) build/trace_$$bad \
	    > build/trace_$$bad.log 2>&1 & jobs+=($$!); \
	done; \
	for job in $${jobs[@]}; do wait $$job || status=1; done; \
	cat build/trace.log build/trace_late_port.log build/trace_late_cmd_phase.log; \
	exit $$status

# Reset seeds at the grade's period, on the bench that the grade's sign-off built
.PHONY: grade-reset-seeds
grade-reset-seeds:
	bash tests/unit/run_reset_seeds.sh $(GRADE_SIGNOFF_OUT)/bench 48 $(GRADE_DESIGN)
