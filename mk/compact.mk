# COMPACT OUTLINE
# The function of revision 1.1 at 100 MHz in a core sized for 70% utilization, built in full by the flow of
# revision 1.0 into its own folder with its own level settings (flow/levels/dcc_chip_compact.mk). The sources
# are rtl/ with the patches of revision 1.1, applied to a copy.
COMPACT_DIR := build/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_RESULTS := $(COMPACT_DIR)/flow
COMPACT_CONFIG := signoff/dcc_chip_compact.toml
COMPACT_DESIGN := compact/design.json
COMPACT_SIGNOFF_OUT := build/signoff/dcc_chip_compact
COMPACT_PATCHES := eco/rtl.patch eco/bench.patch
COMPACT_FLOW := $(MAKE) -C flow LEVEL=dcc_chip_compact DESIGN_FILE=$(CURDIR)/$(COMPACT_DESIGN) \
  RESULTS_DIR=$(CURDIR)/$(COMPACT_RESULTS) EARLY_DIR=$(CURDIR)/build/signoff_early_compact \
  HANDOFF_DIR=$(CURDIR)/$(COMPACT_DIR)/handoff

.PHONY: compact-src compact-place compact-flow-ci compact-grt compact-handoff compact-signoff compact-own-checks \
  compact-reset-seeds compact-spares

# PATCHED SOURCES
# The faults of revision 1.1 are written for the compact part's copy. The bench's model run reads its vectors
# from the copy of revision 1.1 (eco/bench.patch names that folder).
compact-src: $(COMPACT_SRC)/patched eco-src

$(COMPACT_SRC)/patched: $(COMPACT_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh tests/unit/* eco/faults/*) $(COMPACT_DESIGN)
	rm -rf $(COMPACT_SRC) $(COMPACT_DIR)/faults
	mkdir -p $(COMPACT_SRC) $(COMPACT_DIR)/faults
	cp -r rtl tb tests model $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do patch -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	for fault in eco/faults/*.patch; do \
	  sed 's|build/eco/src/|$(COMPACT_SRC)/|g' $$fault > $(COMPACT_DIR)/faults/$$(basename $$fault) || exit 1; \
	done
	touch $@

# FLOW
compact-place: compact-src
	$(COMPACT_FLOW) place place_report THREADS=$(THREADS)

# Placement, the floorplan check and signoff --early, then the scan stage with the spare cells and their check
compact-flow-ci: compact-src
	$(COMPACT_FLOW) ci check_scan THREADS=$(THREADS)
	$(MAKE) compact-spares THREADS=$(THREADS) SPARE_DB=$(COMPACT_RESULTS)/3_scan.odb

compact-grt: compact-src
	$(COMPACT_FLOW) grt grt_report THREADS=$(THREADS)

compact-handoff: compact-src
	$(COMPACT_FLOW) handoff THREADS=$(THREADS)

compact-signoff:
	signoff run $(COMPACT_CONFIG) -j $(THREADS) --out $(COMPACT_SIGNOFF_OUT) $(RECORD) | tee build/signoff_compact.log

# Own checks on the compact part's database, in the same recipes as for revision 1.0, with its own starting
# utilization
compact-own-checks:
	$(MAKE) -k own-checks power-ratio compact-spares compact-sram-power THREADS=$(THREADS) FINAL=$(COMPACT_RESULTS) \
	  POWER_BUILD=$(COMPACT_DIR)/power DESIGN_FILE=$(COMPACT_DESIGN) STARTING_UTILIZATION=69.3 \
	  SPARE_DB=$(COMPACT_RESULTS)/6_final.odb SPARE_LIST=$(COMPACT_RESULTS)/reports/spare_groups.txt

# SRAM accesses of the power check's workload dump, priced with the Liberty's energies, and the count seen to
# fail on a dump without macro pins
SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: compact-sram-power
compact-sram-power: power-ratio
	$(PYTHON) tests/power/sram_activity.py $(COMPACT_DIR)/power/activity_workload.vcd 10 $(SRAM_LIBERTY)
	! $(PYTHON) tests/power/sram_activity.py tests/cases/power/no_sram.vcd 10 $(SRAM_LIBERTY) > /dev/null 2>&1 \
	  || { echo "the SRAM count passed a dump without macro pins"; exit 1; }

compact-reset-seeds:
	bash tests/unit/run_reset_seeds.sh $(COMPACT_SIGNOFF_OUT)/bench 48 $(COMPACT_DESIGN)

# SPARE CELLS
# Count, reach and absence from the scan chains on the given database, and the check seen to fail on the
# placed database, which has no spares, and on a chain order that names a spare flop.
SPARE_DB ?= $(COMPACT_RESULTS)/6_final.odb
SPARE_CHECK = FLOW_SCRIPTS=$(CURDIR)/flow/scripts CHECK_DB=$(1) CHAIN_ORDER=$(2) SPARE_GROUPS=$(SPARE_GROUPS) $(if $(3),SPARE_LIST=$(3)) \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/scripts/check_spares.tcl
SPARE_GROUPS := 62

compact-spares:
	$(call SPARE_CHECK,$(SPARE_DB),$(COMPACT_RESULTS)/reports/scan_chain_order.txt,$(SPARE_LIST))
	! $(call SPARE_CHECK,$(COMPACT_RESULTS)/3_place.odb,$(COMPACT_RESULTS)/reports/scan_chain_order.txt) \
	  > $(COMPACT_DIR)/spares_bad_place.log 2>&1 || { echo "spare check passed a database without spares"; exit 1; }
	cp $(COMPACT_RESULTS)/reports/scan_chain_order.txt $(COMPACT_DIR)/spares_bad_order.txt
	echo "16 spare_0_flop" >> $(COMPACT_DIR)/spares_bad_order.txt
	! $(call SPARE_CHECK,$(SPARE_DB),$(COMPACT_DIR)/spares_bad_order.txt) > $(COMPACT_DIR)/spares_bad_order.log 2>&1 \
	  || { echo "spare check passed a chain order that names a spare flop"; exit 1; }
	grep -h '^MISS' $(COMPACT_DIR)/spares_bad_place.log $(COMPACT_DIR)/spares_bad_order.log | head -4
