# SHALLOW PART: REVISION 1.3 SOURCES, BENCH AND FAULTS
# Revision 1.3 (256-word link FIFOs in 512x32 SRAMs, ID 0xDCC4 from tie cells) is revision 1.2 with one more
# pair of patches. The sources are rtl/ with the patches of revisions 1.1, 1.2 and 1.3, applied to a copy.
SHALLOW_DIR := build/shallow
SHALLOW_SRC := $(SHALLOW_DIR)/src
SHALLOW_CONFIG := signoff/dcc_chip_shallow.toml
SHALLOW_DESIGN := shallow/design.json
SHALLOW_BENCH_PATCH ?= shallow/bench_1v3.patch
SHALLOW_PATCHES := eco/rtl.patch eco/bench.patch compact_eco/rtl_1v2.patch compact_eco/bench_1v2.patch \
  shallow/rtl_1v3.patch $(SHALLOW_BENCH_PATCH)

.PHONY: shallow-src shallow-unit shallow-bench shallow-function

# PATCHED SOURCES
# The list of patches is kept beside the copy, so that a copy made with another list is made again.
SHALLOW_PATCH_LIST := $(SHALLOW_DIR)/patch_list.txt

shallow-src: $(SHALLOW_SRC)/patched

$(SHALLOW_PATCH_LIST): shallow-patch-list
	@mkdir -p $(@D)
	@echo '$(SHALLOW_PATCHES)' | cmp -s - $@ || echo '$(SHALLOW_PATCHES)' > $@

.PHONY: shallow-patch-list
shallow-patch-list:

$(SHALLOW_SRC)/patched: $(SHALLOW_PATCHES) $(SHALLOW_PATCH_LIST) $(wildcard rtl/*.sv tb/*.sv tb/*.svh tests/unit/* \
  model/*.py tests/cases/model/*) $(SHALLOW_DESIGN)
	rm -rf $(SHALLOW_SRC)
	mkdir -p $(SHALLOW_SRC)
	cp -r rtl tb tests model $(SHALLOW_SRC)/
	for patch in $(SHALLOW_PATCHES); do patch -d $(SHALLOW_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# UNIT TESTS
# Each script runs from the copy, on the copy's RTL, and builds in the copy's own build folder. As for
# revisions 1.1 and 1.2, run_pack_network.sh is left out: its bench predates the flush_request port of
# revision 1.1, and its -Wall build stops on that pin (PINMISSING) and on the reset_seen flag (PROCASSINIT).
# run_pack_path.sh tests the network in its packing path instead.
shallow-unit: shallow-src
	bash $(SHALLOW_SRC)/tests/unit/run_lane.sh
	bash $(SHALLOW_SRC)/tests/unit/run_link_fifo.sh
	bash $(SHALLOW_SRC)/tests/unit/run_cmd_decoder.sh
	bash $(SHALLOW_SRC)/tests/unit/run_pack_path.sh

# SIGN-OFF, FUNCTION GROUP
# The bench alone, then with mutants and coverage
shallow-bench: shallow-src
	mkdir -p build/signoff
	signoff run $(SHALLOW_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/ci_function_shallow

shallow-function: shallow-src
	mkdir -p build/signoff
	signoff run $(SHALLOW_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/ci_function_shallow_full
