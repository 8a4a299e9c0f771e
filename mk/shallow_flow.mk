# SHALLOW PART: FLOW
# Revision 1.3 built in full by the flow of revision 1.0 into its own folder, with its own level settings
# (flow/levels/dcc_chip_shallow.mk). The sources are those of mk/shallow.mk.
SHALLOW_RESULTS := $(SHALLOW_DIR)/flow
SHALLOW_EARLY := build/signoff/dcc_chip_shallow.early
SHALLOW_FLOW := $(MAKE) -C flow LEVEL=dcc_chip_shallow DESIGN_FILE=$(CURDIR)/$(SHALLOW_DESIGN) \
  RESULTS_DIR=$(CURDIR)/$(SHALLOW_RESULTS) EARLY_DIR=$(CURDIR)/$(SHALLOW_EARLY) \
  HANDOFF_DIR=$(CURDIR)/$(SHALLOW_DIR)/handoff

.PHONY: shallow-synth shallow-place shallow-flow-ci shallow-grt shallow-spares

shallow-synth: shallow-src
	$(SHALLOW_FLOW) synth THREADS=$(THREADS)
	@grep -E ' cells$$|Chip area' $(SHALLOW_RESULTS)/reports/synth_stat.txt $(SHALLOW_RESULTS)/reports/synth_stat_logic.txt

# Placement with its reports, density by band and the worst path of each class
shallow-place: shallow-src
	$(SHALLOW_FLOW) place place_report bands_place classes_place THREADS=$(THREADS)

# Placement, the floorplan check and signoff --early, then the scan stage with the spare cells and their check
shallow-flow-ci: shallow-src
	$(SHALLOW_FLOW) ci check_scan THREADS=$(THREADS)
	$(MAKE) shallow-spares THREADS=$(THREADS)

shallow-grt: shallow-src
	$(SHALLOW_FLOW) grt grt_report bands_grt classes_grt THREADS=$(THREADS)

# SPARE CELLS
# The compact part's check on the scan stage's database, with the shallow part's group count, and seen to
# fail on the placed database, which has no spares
SHALLOW_SPARE_GROUPS := 59
SHALLOW_SPARE_CHECK = FLOW_SCRIPTS=$(CURDIR)/flow/scripts CHECK_DB=$(1) \
  CHAIN_ORDER=$(SHALLOW_RESULTS)/reports/scan_chain_order.txt SPARE_GROUPS=$(SHALLOW_SPARE_GROUPS) \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/scripts/check_spares.tcl

shallow-spares:
	$(call SHALLOW_SPARE_CHECK,$(SHALLOW_RESULTS)/3_scan.odb)
	! $(call SHALLOW_SPARE_CHECK,$(SHALLOW_RESULTS)/3_place.odb) > $(SHALLOW_DIR)/spares_bad_place.log 2>&1 \
	  || { echo "spare check passed a database without spares"; exit 1; }
	grep -h '^MISS' $(SHALLOW_DIR)/spares_bad_place.log | head -2

# FULL BUILD AND SIGN-OFF
SHALLOW_SIGNOFF_OUT := build/signoff/dcc_chip_shallow

.PHONY: shallow-handoff shallow-signoff
shallow-handoff: shallow-src
	$(SHALLOW_FLOW) handoff THREADS=$(THREADS)

shallow-signoff:
	signoff run $(SHALLOW_CONFIG) -j $(THREADS) --out $(SHALLOW_SIGNOFF_OUT) $(RECORD) | tee build/signoff_shallow.log
