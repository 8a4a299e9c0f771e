# SHALLOW PART: OWN CHECKS
# The compact part's own checks on the shallow part's final database, with its SRAM, starting utilization and
# spare count, and the check of the ID block. The SRAM and the ID block's place come from the level settings.
SHALLOW_LEVEL := flow/levels/dcc_chip_shallow.mk
shallow_setting = $(shell sed -n 's/^\(export \)\{0,1\}$(1) := //p' $(SHALLOW_LEVEL))
SHALLOW_SRAM = $(call shallow_setting,SRAM_NAME)
SHALLOW_ID_BLOCK = $(call shallow_setting,ID_BLOCK)
SHALLOW_ID_PLACE = $(call shallow_setting,ID_BLOCK_PLACE)
SHALLOW_ID_VALUE := 0xDCC4

.PHONY: shallow-id-check shallow-own-checks shallow-final-spares shallow-reset-seeds

# ID BLOCK
# Cells, polarity, place, nets and scan chains of the 32 ID tie cells, and the check seen to fail on copies
# of the same database with one fault each (shallow/scripts/bad_id_block.tcl) and on a chain order that
# names a drive cell
ID_DB ?= $(SHALLOW_RESULTS)/6_final.odb
ID_CHAIN_ORDER ?= $(dir $(ID_DB))reports/scan_chain_order.txt
SHALLOW_ID_DIR := $(SHALLOW_DIR)/id_check
SHALLOW_ID_ENV = ID_BLOCK='$(SHALLOW_ID_BLOCK)' ID_BLOCK_PLACE='$(SHALLOW_ID_PLACE)'
SHALLOW_ID_CHECK = $(SHALLOW_ID_ENV) ID_VALUE=$(SHALLOW_ID_VALUE) CHECK_DB=$(1) CHAIN_ORDER=$(2) \
  openroad -no_init -no_splash -threads 1 -exit flow/scripts/check_id_block.tcl
SHALLOW_ID_FAULTS := spare_moved bit_swapped net_on_spare nets_crossed not_fixed

shallow-id-check:
	@[ -n "$(SHALLOW_ID_BLOCK)" ] && [ -n "$(SHALLOW_ID_PLACE)" ] \
	  || { echo "no ID_BLOCK or ID_BLOCK_PLACE in $(SHALLOW_LEVEL)"; exit 1; }
	rm -rf $(SHALLOW_ID_DIR)
	mkdir -p $(SHALLOW_ID_DIR)
	$(call SHALLOW_ID_CHECK,$(ID_DB),$(ID_CHAIN_ORDER))
	for kind in $(SHALLOW_ID_FAULTS); do \
	  $(SHALLOW_ID_ENV) ID_DB=$(ID_DB) BAD_KIND=$$kind BAD_ODB=$(SHALLOW_ID_DIR)/$$kind.odb \
	    openroad -no_init -no_splash -threads 1 -exit shallow/scripts/bad_id_block.tcl \
	    > $(SHALLOW_ID_DIR)/$$kind.make.log 2>&1 || { tail -5 $(SHALLOW_ID_DIR)/$$kind.make.log; exit 1; }; \
	  grep '^bad input' $(SHALLOW_ID_DIR)/$$kind.make.log; \
	  ! $(call SHALLOW_ID_CHECK,$(SHALLOW_ID_DIR)/$$kind.odb,$(ID_CHAIN_ORDER)) > $(SHALLOW_ID_DIR)/$$kind.log 2>&1 \
	    || { echo "ID check passed the $$kind input"; exit 1; }; \
	  grep -q '^FAIL' $(SHALLOW_ID_DIR)/$$kind.log || { echo "ID check ended without a verdict on $$kind"; exit 1; }; \
	  grep -h '^MISS' $(SHALLOW_ID_DIR)/$$kind.log | head -3; \
	  rm $(SHALLOW_ID_DIR)/$$kind.odb; \
	done
	cp $(ID_CHAIN_ORDER) $(SHALLOW_ID_DIR)/bad_order.txt
	echo "7 $(SHALLOW_ID_BLOCK).bit_3_drive" >> $(SHALLOW_ID_DIR)/bad_order.txt
	! $(call SHALLOW_ID_CHECK,$(ID_DB),$(SHALLOW_ID_DIR)/bad_order.txt) > $(SHALLOW_ID_DIR)/bad_order.log 2>&1 \
	  || { echo "ID check passed a chain order that names an ID cell"; exit 1; }
	grep -h '^MISS' $(SHALLOW_ID_DIR)/bad_order.log

# SPARE CELLS ON THE FINAL DATABASE
# With the list of groups, and seen to fail on a chain order that names a spare flop
SHALLOW_FINAL_SPARE_CHECK = FLOW_SCRIPTS=$(CURDIR)/flow/scripts CHECK_DB=$(SHALLOW_RESULTS)/6_final.odb \
  CHAIN_ORDER=$(1) SPARE_GROUPS=$(SHALLOW_SPARE_GROUPS) $(2) \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/scripts/check_spares.tcl

shallow-final-spares:
	mkdir -p $(SHALLOW_DIR)
	$(call SHALLOW_FINAL_SPARE_CHECK,$(SHALLOW_RESULTS)/reports/scan_chain_order.txt,\
	  SPARE_LIST=$(SHALLOW_RESULTS)/reports/spare_groups.txt)
	cp $(SHALLOW_RESULTS)/reports/scan_chain_order.txt $(SHALLOW_DIR)/spares_bad_order.txt
	echo "16 spare_0_flop" >> $(SHALLOW_DIR)/spares_bad_order.txt
	! $(call SHALLOW_FINAL_SPARE_CHECK,$(SHALLOW_DIR)/spares_bad_order.txt) > $(SHALLOW_DIR)/spares_bad_order.log 2>&1 \
	  || { echo "spare check passed a chain order that names a spare flop"; exit 1; }
	grep -h '^MISS' $(SHALLOW_DIR)/spares_bad_order.log | head -2

# OWN CHECKS
# The recipes of revision 1.0 on the final database. SRAM_NAME, given on the command line, reaches the
# scripts' environment, so the gate-level simulations and the timer read the 512x32's views.
shallow-own-checks: shallow-src
	@[ -n "$(SHALLOW_SRAM)" ] || { echo "no SRAM_NAME in $(SHALLOW_LEVEL)"; exit 1; }
	$(MAKE) -k own-checks power-ratio shallow-final-spares shallow-id-check THREADS=$(THREADS) FINAL=$(SHALLOW_RESULTS) \
	  POWER_BUILD=$(SHALLOW_DIR)/power DESIGN_FILE=$(SHALLOW_DESIGN) STARTING_UTILIZATION=59.5 \
	  SRAM_NAME=$(SHALLOW_SRAM) ID_DB=$(SHALLOW_RESULTS)/6_final.odb

shallow-reset-seeds:
	bash tests/unit/run_reset_seeds.sh $(SHALLOW_SIGNOFF_OUT)/bench 48 $(SHALLOW_DESIGN)

# SRAM ACCESSES
# The asserted edges of the 512x32 macros' enables in the workload dump of the power ratio (revision 1.3's
# bench), priced by the macro's typical Liberty, and the count seen to fail on a dump without macro pins
SHALLOW_SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SHALLOW_SRAM)_typ_1p20V_25C.lib
.PHONY: shallow-sram-power
shallow-sram-power:
	@[ -n "$(SHALLOW_SRAM)" ] || { echo "no SRAM_NAME in $(SHALLOW_LEVEL)"; exit 1; }
	SRAM_NAME=$(SHALLOW_SRAM) $(PYTHON) tests/power/sram_activity.py $(SHALLOW_DIR)/power/activity_workload.vcd 10 \
	  $(SHALLOW_SRAM_LIBERTY)
	! SRAM_NAME=$(SHALLOW_SRAM) $(PYTHON) tests/power/sram_activity.py tests/cases/power/no_sram.vcd 10 \
	  $(SHALLOW_SRAM_LIBERTY) > /dev/null 2>&1 || { echo "the SRAM count passed a dump without macro pins"; exit 1; }
