# METAL-ONLY CHANGE: REVISION 1.2 ON THE COMPACT PART
# Revision 1.2 (ID 0xDCC3, misaddressed writes counted in CMD_ERRORS) made on the compact part's routed and
# filled database with spare cells only: no cell is added, removed, moved or resized, and only Metal1 to
# Metal3 with Via1 and Via2 are redrawn. The sources are rtl/ with the patches of revision 1.1 and 1.2,
# applied to a copy.
CECO_DIR := build/compact_eco
CECO_SRC := $(CECO_DIR)/src
CECO_RESULTS := $(CECO_DIR)/flow
CECO_CONFIG := signoff/dcc_chip_compact_eco.toml
CECO_DESIGN := compact_eco/design.json
CECO_SIGNOFF_OUT := build/signoff/dcc_chip_compact_eco
CECO_PATCHES := eco/rtl.patch eco/bench.patch compact_eco/rtl_1v2.patch compact_eco/bench_1v2.patch

.PHONY: compact-eco-src compact-eco-bench

# PATCHED SOURCES
compact-eco-src: $(CECO_SRC)/patched

$(CECO_SRC)/patched: $(CECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh tests/unit/* model/*.py tests/cases/model/*) \
  $(CECO_DESIGN)
	rm -rf $(CECO_SRC)
	mkdir -p $(CECO_SRC)
	cp -r rtl tb tests model $(CECO_SRC)/
	for patch in $(CECO_PATCHES); do patch -d $(CECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

CECO_RELEASED := build/compact/flow
CECO_MAP := $(CECO_RESULTS)/map
CECO_ENV := FLOW_SCRIPTS=$(CURDIR)/flow/scripts
CECO_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
STDCELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
# The mapping's cost of other nets' wiring over a spare cell, in um of distance for each Via1 or Metal2 shape
CECO_CROWDING_UM := 30

.PHONY: compact-eco-synth compact-eco-map compact-eco-mapping-equiv compact-eco

# REVISION 1.2 SYNTHESIZED
# As the compact part is synthesized, into a folder of its own. Sign-off's equiv compares the layout with it.
compact-eco-synth: $(CECO_DIR)/synth/1_synth.v

$(CECO_DIR)/synth/1_synth.v: $(CECO_SRC)/patched flow/scripts/synth.tcl flow/scripts/libraries.tcl
	$(MAKE) -C flow LEVEL=dcc_chip_compact DESIGN_FILE=$(CURDIR)/$(CECO_DESIGN) RESULTS_DIR=$(CURDIR)/$(CECO_DIR)/synth \
	  synth THREADS=$(THREADS)

# Revision 1.2's bench on its RTL. Mutants and coverage of revision 1.2 run in the level's sign-off.
compact-eco-bench: compact-eco-src
	mkdir -p build/signoff
	signoff run $(CECO_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/ci_function_compact_eco

# GATE-LEVEL PATCH ON SPARE CELLS
# The patch, mapped group by group on the compact part's final layout, then applied to its DEF with the pieces
# of wiring that led only to the moved pins cut, as a database for the equivalence check before routing.
compact-eco-map: $(CECO_MAP)/patched.odb

$(CECO_MAP)/spare_map.json: compact_eco/patch_1v2.txt compact_eco/route_avoid.txt compact_eco/scripts/spare_map.py \
  compact_eco/scripts/metal_eco.py $(CECO_RELEASED)/6_final.def
	mkdir -p $(CECO_MAP)
	$(PYTHON) compact_eco/scripts/spare_map.py compact_eco/patch_1v2.txt $(CECO_RELEASED)/6_final.def $(STDCELL_LEF) \
	  compact_eco/route_avoid.txt $(CECO_CROWDING_UM) $(CECO_MAP) > /dev/null
	cp $(CECO_MAP)/spare_map.txt $(CECO_RESULTS)/reports/ 2>/dev/null || { mkdir -p $(CECO_RESULTS)/reports; cp $(CECO_MAP)/spare_map.txt $(CECO_RESULTS)/reports/; }

$(CECO_MAP)/patched.def: $(CECO_MAP)/spare_map.json compact_eco/route_avoid.txt compact_eco/scripts/metal_eco.py \
  compact_eco/scripts/pin_boxes.tcl \
  $(CECO_RELEASED)/6_final.odb
	$(PYTHON) -c 'import json, sys; sys.path.insert(0, "compact_eco/scripts"); import metal_eco; \
	  metal_eco.cut_net_names("$(CECO_RELEASED)/6_final.def", "$(CECO_MAP)/spare_map.json", "$(CECO_MAP)/cut_nets.txt")'
	RELEASED_ODB=$(CECO_RELEASED)/6_final.odb NETS_FILE=$(CECO_MAP)/cut_nets.txt BOXES_FILE=$(CECO_MAP)/pin_boxes.txt \
	  DONT_TOUCH_FILE=$(CECO_MAP)/dont_touch.txt \
	  $(CECO_OPENROAD) compact_eco/scripts/pin_boxes.tcl > $(CECO_MAP)/pin_boxes.log 2>&1 || { tail -5 $(CECO_MAP)/pin_boxes.log; exit 1; }
	$(PYTHON) compact_eco/scripts/metal_eco.py patch $(CECO_RELEASED)/6_final.def $(CECO_MAP)/spare_map.json \
	  $(CECO_MAP)/pin_boxes.txt compact_eco/route_avoid.txt $@ $(CECO_MAP)/scratch.def $(CECO_MAP)/branches.json | tee $(CECO_MAP)/patch.log

$(CECO_MAP)/patched.odb: $(CECO_MAP)/patched.def compact_eco/scripts/metal_db.tcl
	$(CECO_ENV) DEF_IN=$< ODB_OUT=$@ DONT_TOUCH_FILE=$(CECO_MAP)/dont_touch.txt $(CECO_OPENROAD) compact_eco/scripts/metal_db.tcl > $(CECO_MAP)/patched_db.log 2>&1 \
	  || { tail -5 $(CECO_MAP)/patched_db.log; exit 1; }

# Estimated load and slew of every net that the patch touches, before routing
$(CECO_MAP)/net_load.txt: $(CECO_MAP)/patched.odb compact_eco/scripts/net_load.tcl
	$(PYTHON) -c 'import json; info = json.load(open("$(CECO_MAP)/branches.json")); \
	  print("\n".join(sorted(set(info["new_nets"]) | {b["net"] for b in info["branches"].values()})))' \
	  > $(CECO_MAP)/touched_nets.txt
	$(CECO_ENV) PATCHED_ODB=$< SDC_FUNC=$(CURDIR)/constraints/dcc_chip.func.sdc NETS_FILE=$(CECO_MAP)/touched_nets.txt \
	  NET_LOAD_FILE=$@ $(CECO_OPENROAD) compact_eco/scripts/net_load.tcl > $(CECO_MAP)/net_load.log 2>&1 \
	  || { tail -5 $(CECO_MAP)/net_load.log; exit 1; }

compact-eco-map: $(CECO_MAP)/net_load.txt

# The patched netlist against revision 1.2 resynthesized, before any wire is drawn: sign-off's equiv on the
# patched database, from a copy of the configuration that names it
compact-eco-mapping-equiv: $(CECO_MAP)/patched.odb compact-eco-synth
	$(PYTHON) compact_eco/scripts/mapping_config.py $(CECO_CONFIG) $(CECO_MAP)/patched.odb $(CECO_MAP)/mapping.toml
	signoff run $(CECO_MAP)/mapping.toml --only design,equiv -j $(THREADS) --out $(CECO_DIR)/mapping_equiv \
	  | tee $(CECO_DIR)/mapping_equiv.log
	grep -q '^PASS  equiv' $(CECO_DIR)/mapping_equiv.log

# METAL-ONLY STAGE
# The routing problem holds the released wiring as it is, with each new load on a branch net from the
# nearest released pin of its net. The router takes only Metal1 to Metal3, and three incremental iterations
# that never rip up a released net. The branches then join their nets in the patched DEF, which is read
# into the final database. The floorplan, scan and spare reports of the compact part serve the own checks.
$(CECO_MAP)/routed.def: $(CECO_MAP)/patched.def compact_eco/scripts/metal_route.tcl
	mkdir -p $(CECO_RESULTS)/reports $(CECO_RESULTS)/logs
	$(CECO_ENV) SCRATCH_DEF=$(CECO_MAP)/scratch.def ROUTED_DEF=$@ REPORTS=$(CURDIR)/$(CECO_RESULTS)/reports \
	  $(CECO_OPENROAD) compact_eco/scripts/metal_route.tcl > $(CECO_RESULTS)/logs/6_metal_route.log 2>&1 \
	  || { tail -20 $(CECO_RESULTS)/logs/6_metal_route.log; exit 1; }

$(CECO_RESULTS)/6_final.odb: $(CECO_MAP)/routed.def compact_eco/scripts/metal_eco.py compact_eco/scripts/metal_db.tcl \
  flow/scripts/extract.tcl
	$(PYTHON) compact_eco/scripts/metal_eco.py splice $(CECO_MAP)/patched.def $< $(CECO_MAP)/branches.json \
	  $(CECO_RESULTS)/reports/metal_route_drc.rpt $(CECO_MAP)/final.def | tee $(CECO_RESULTS)/logs/6_splice.log
	$(CECO_ENV) DEF_IN=$(CECO_MAP)/final.def ODB_OUT=$@ FINAL_DIR=$(CECO_RESULTS) DONT_TOUCH_FILE=$(CECO_MAP)/dont_touch.txt \
	  $(CECO_OPENROAD) compact_eco/scripts/metal_db.tcl > $(CECO_RESULTS)/logs/6_metal_db.log 2>&1 \
	  || { tail -20 $(CECO_RESULTS)/logs/6_metal_db.log; exit 1; }
	$(CECO_ENV) EXTRACT_DB=$(CURDIR)/$@ EXTRACT_SPEF=$(CURDIR)/$(CECO_RESULTS)/6_final.spef \
	  $(CECO_OPENROAD) flow/scripts/extract.tcl > $(CECO_RESULTS)/logs/6_extract_final.log 2>&1 \
	  || { tail -20 $(CECO_RESULTS)/logs/6_extract_final.log; exit 1; }
	for file in 2_floorplan.odb 3_place.odb reports/scan_chains.txt reports/scan_chain_order.txt; do \
	  ln -sfn $(CURDIR)/$(CECO_RELEASED)/$$file $(CECO_RESULTS)/$$file; done

# GDS by the flow's recipe, then the released fill put back on every layer but Metal1 to Metal3
compact-eco: $(CECO_RESULTS)/6_final.gds

$(CECO_RESULTS)/6_final.gds: $(CECO_RESULTS)/6_final.odb compact_eco/scripts/eco_fill.py
	$(MAKE) -C flow gds THREADS=$(THREADS) RESULTS_DIR=$(CURDIR)/$(CECO_RESULTS) -o $(CURDIR)/$(CECO_RESULTS)/6_final.odb
	klayout -b -r compact_eco/scripts/eco_fill.py -rd released=$(CECO_RELEASED)/6_final.gds \
	  -rd changed=$@ -rd output=$(CECO_RESULTS)/6_final_filled.gds > $(CECO_RESULTS)/logs/6_eco_fill.log 2>&1 \
	  || { tail -5 $(CECO_RESULTS)/logs/6_eco_fill.log; exit 1; }
	mv $(CECO_RESULTS)/6_final_filled.gds $@

# HAND-OFF, SIGN-OFF AND OWN CHECKS
.PHONY: compact-eco-handoff compact-eco-signoff compact-eco-own-checks compact-eco-spares compact-eco-reset-seeds

compact-eco-handoff: compact-eco
	$(MAKE) -C flow handoff THREADS=$(THREADS) RESULTS_DIR=$(CURDIR)/$(CECO_RESULTS) \
	  HANDOFF_DIR=$(CURDIR)/$(CECO_DIR)/handoff \
	  -o $(CURDIR)/$(CECO_RESULTS)/6_final.odb -o $(CURDIR)/$(CECO_RESULTS)/6_final.gds

compact-eco-signoff:
	signoff run $(CECO_CONFIG) -j $(THREADS) --out $(CECO_SIGNOFF_OUT) $(RECORD) | tee build/signoff_compact_eco.log

# The own checks of the compact part on the changed layout. The spare list marks the used cells and gives the
# reach of the groups with a logic cell left.
compact-eco-own-checks:
	$(MAKE) -k own-checks power-ratio compact-eco-spares THREADS=$(THREADS) FINAL=$(CECO_RESULTS) \
	  POWER_BUILD=$(CECO_DIR)/power DESIGN_FILE=$(CECO_DESIGN) STARTING_UTILIZATION=69.3

compact-eco-spares:
	SPARE_ECO=1 $(call SPARE_CHECK,$(CECO_RESULTS)/6_final.odb,$(CECO_RESULTS)/reports/scan_chain_order.txt,$(CECO_RESULTS)/reports/spare_groups.txt)

compact-eco-reset-seeds:
	bash tests/unit/run_reset_seeds.sh $(CECO_SIGNOFF_OUT)/bench 48 $(CECO_DESIGN)

# PATCH LOGIC
# Every gate of the patch for every value of the released signals that it reads, against revision 1.2's
# event and ID bits; seen to fail on a patch with one slot's decode wrong and on one whose event takes the
# abort only outside the end of a packet.
.PHONY: compact-eco-patch-logic
compact-eco-patch-logic:
	mkdir -p $(CECO_DIR)
	$(PYTHON) compact_eco/scripts/patch_logic.py compact_eco/patch_1v2.txt
	for bad in tests/cases/compact_eco/patch_wrong_slot.txt tests/cases/compact_eco/patch_event_mux.txt; do \
	  ! $(PYTHON) compact_eco/scripts/patch_logic.py $$bad > $(CECO_DIR)/patch_logic_bad.log 2>&1 \
	    || { echo "the patch check passed $$bad"; exit 1; }; \
	  grep -m1 '^MISS' $(CECO_DIR)/patch_logic_bad.log; \
	done

# MASK LIST
# Every GDS layer of revision 1.2 against the compact part's release 1.3, flat over the whole hierarchy.
# Only Metal1 to Metal3 with Via1 and Via2 may differ, and their fill only within 5 um of changed wiring.
.PHONY: compact-eco-mask-list compact-eco-image compact-eco-repeat compact-eco-mask-test compact-eco-same-test

compact-eco-mask-list: $(COMPACT_RESULTS)/6_final.gds $(CECO_RESULTS)/6_final.gds
	mkdir -p $(CECO_RESULTS)/reports
	$(PYTHON_EXE) compact_eco/scripts/mask_list.py $(COMPACT_RESULTS)/6_final.gds $(CECO_RESULTS)/6_final.gds \
	  --allowed Metal1,Via1,Metal2,Via2,Metal3 --threads $(THREADS) --out $(CECO_RESULTS)/reports/mask_list.txt

# Picture of the changed area: cell outlines and Metal1 to Metal3, added wiring in red, removed in blue
compact-eco-image: $(COMPACT_RESULTS)/6_final.def $(CECO_RESULTS)/6_final.def
	mkdir -p $(CECO_RESULTS)/reports
	klayout -b -r compact_eco/scripts/changed_area.py -rd released=$(COMPACT_RESULTS)/6_final.def \
	  -rd changed=$(CECO_RESULTS)/6_final.def -rd lefs=$(ECO_IMAGE_LEFS) -rd threads=$(THREADS) \
	  -rd image=$(CECO_RESULTS)/reports/changed_area.png

# The whole stage a second time, from the mapping to the filled GDS, into a folder of its own on the same
# thread count: the DEF and the GDS must be the same, time stamps apart.
compact-eco-repeat: $(CECO_RESULTS)/6_final.def $(CECO_RESULTS)/6_final.gds
	rm -rf $(CECO_DIR)/repeat
	$(MAKE) compact-eco CECO_RESULTS=$(CECO_DIR)/repeat THREADS=$(THREADS)
	$(PYTHON) compact_eco/scripts/same_layout.py $(CECO_RESULTS)/6_final.def $(CECO_DIR)/repeat/6_final.def
	$(PYTHON) compact_eco/scripts/same_layout.py $(CECO_RESULTS)/6_final.gds $(CECO_DIR)/repeat/6_final.gds

# MASK LIST TEST
# The cases are 133 MB each, so they are made at run time in build/compact_eco/mask_test from the released
# GDS by adding boxes (layer, datatype, corners in um) to the top cell: a Metal2 wire over a Metal2 fill bar
# must pass, the same with a Metal4 box or with a Metal2 fill bar 600 um away must fail, and so must a copy
# cut short.
compact-eco-mask-test: $(COMPACT_RESULTS)/6_final.gds
	rm -rf $(CECO_DIR)/mask_test
	mkdir -p $(CECO_DIR)/mask_test
	for case in "metal2 10 0 1415.6 1390 1415.8 1405" \
	  "metal4 10 0 1415.6 1390 1415.8 1405 50 0 1500 1500 1500.2 1510" \
	  "fill_far 10 0 1415.6 1390 1415.8 1405 10 22 800 800 801.6 805"; do \
	  set -- $$case; name=$$1; shift; \
	  $(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    values = [float(value) for value in sys.argv[3:]]; \
	    [layout.top_cell().shapes(layout.layer(int(values[i]), int(values[i + 1]))).insert(db.DBox(*values[i + 2:i + 6])) \
	     for i in range(0, len(values), 6)]; \
	    layout.write(sys.argv[2])' $(COMPACT_RESULTS)/6_final.gds $(CECO_DIR)/mask_test/$$name.gds "$$@" || exit 1; \
	done
	head -c 1000000 $(COMPACT_RESULTS)/6_final.gds > $(CECO_DIR)/mask_test/truncated.gds
	$(PYTHON_EXE) compact_eco/scripts/mask_list.py $(COMPACT_RESULTS)/6_final.gds $(CECO_DIR)/mask_test/metal2.gds \
	  --allowed Metal1,Via1,Metal2,Via2,Metal3 --threads $(THREADS) --out $(CECO_DIR)/mask_test/metal2.txt
	$(PYTHON_EXE) compact_eco/scripts/mask_list.py $(COMPACT_RESULTS)/6_final.gds $(CECO_DIR)/mask_test/metal4.gds \
	  --allowed Metal1,Via1,Metal2,Via2,Metal3 --threads $(THREADS) --out $(CECO_DIR)/mask_test/metal4.txt > /dev/null; \
	  test $$? -eq 1 && grep '^FAIL: Metal4 (50) differs' $(CECO_DIR)/mask_test/metal4.txt \
	  || { echo "the mask list passed a Metal4 change"; exit 1; }
	$(PYTHON_EXE) compact_eco/scripts/mask_list.py $(COMPACT_RESULTS)/6_final.gds $(CECO_DIR)/mask_test/fill_far.gds \
	  --allowed Metal1,Via1,Metal2,Via2,Metal3 --threads $(THREADS) --out $(CECO_DIR)/mask_test/fill_far.txt > /dev/null; \
	  test $$? -eq 1 && grep '^FAIL: fill of Metal2 10/22 differs' $(CECO_DIR)/mask_test/fill_far.txt \
	  || { echo "the mask list passed fill changed away from the wiring"; exit 1; }
	$(PYTHON_EXE) compact_eco/scripts/mask_list.py $(COMPACT_RESULTS)/6_final.gds $(CECO_DIR)/mask_test/truncated.gds \
	  --allowed Metal1,Via1,Metal2,Via2,Metal3 --threads $(THREADS) --out $(CECO_DIR)/mask_test/truncated.txt \
	  > /dev/null; \
	  test $$? -eq 1 && grep '^FAIL: cannot read changed layout' $(CECO_DIR)/mask_test/truncated.txt \
	  || { echo "the mask list passed a GDS cut short"; exit 1; }
	klayout -b -r compact_eco/scripts/changed_area.py -rd released=$(COMPACT_RESULTS)/6_final.gds \
	  -rd changed=$(CECO_DIR)/mask_test/metal2.gds -rd threads=$(THREADS) -rd image=$(CECO_DIR)/mask_test/metal2.png

# SAME LAYOUT TEST
# A copy of the released GDS with another year in its BGNLIB record and a DEF with a comment line added to its
# header must compare the same. A GDS with its library renamed and a DEF with one wire end moved must not.
compact-eco-same-test: $(COMPACT_RESULTS)/6_final.gds $(COMPACT_RESULTS)/6_final.def
	rm -rf $(CECO_DIR)/same_test
	mkdir -p $(CECO_DIR)/same_test
	cp $(COMPACT_RESULTS)/6_final.gds $(CECO_DIR)/same_test/year.gds
	printf '\x07\xd0' | dd of=$(CECO_DIR)/same_test/year.gds bs=1 seek=10 conv=notrunc status=none
	cp $(COMPACT_RESULTS)/6_final.gds $(CECO_DIR)/same_test/library.gds
	printf 'C' | dd of=$(CECO_DIR)/same_test/library.gds bs=1 seek=40 conv=notrunc status=none
	sed '1a # header comment' $(COMPACT_RESULTS)/6_final.def > $(CECO_DIR)/same_test/comment.def
	sed 's/^      NEW Metal2 ( 1301280 2017680 ) ( \* 2020200 )$$/      NEW Metal2 ( 1301280 2017680 ) ( * 2020680 )/' \
	  $(COMPACT_RESULTS)/6_final.def > $(CECO_DIR)/same_test/moved.def
	$(PYTHON) compact_eco/scripts/same_layout.py $(COMPACT_RESULTS)/6_final.gds $(CECO_DIR)/same_test/year.gds
	$(PYTHON) compact_eco/scripts/same_layout.py $(COMPACT_RESULTS)/6_final.def $(CECO_DIR)/same_test/comment.def
	$(PYTHON) compact_eco/scripts/same_layout.py $(COMPACT_RESULTS)/6_final.gds $(CECO_DIR)/same_test/library.gds; \
	  test $$? -eq 1 || { echo "same_layout passed a renamed library"; exit 1; }
	$(PYTHON) compact_eco/scripts/same_layout.py $(COMPACT_RESULTS)/6_final.def $(CECO_DIR)/same_test/moved.def; \
	  test $$? -eq 1 || { echo "same_layout passed a moved wire end"; exit 1; }

# NEW PATHS AND PATH CLASSES
# Setup at the slow corner and hold at the fast corner through the used spare cells, in both modes, and the
# worst setup path of each class at the slow corner on the final layout
.PHONY: compact-eco-new-paths
compact-eco-new-paths:
	mkdir -p $(CECO_RESULTS)/reports
	rm -f $(CECO_RESULTS)/reports/new_paths.txt
	for run in "func slow setup" "shift slow setup" "func fast hold" "shift fast hold"; do \
	  set -- $$run; \
	  $(CECO_ENV) FINAL_ODB=$(CECO_RESULTS)/6_final.odb SPEF=$(CECO_RESULTS)/6_final_$$2.spef \
	    SDC_FUNC=$(CURDIR)/constraints/dcc_chip.func.sdc SDC_SHIFT=$(CURDIR)/constraints/dcc_chip.shift.sdc \
	    MODE=$$1 CORNER=$$2 CHECK=$$3 $(CECO_OPENROAD) compact_eco/scripts/new_paths.tcl \
	    > $(CECO_RESULTS)/logs/new_paths_$$1_$$2.log 2>&1 || { tail -5 $(CECO_RESULTS)/logs/new_paths_$$1_$$2.log; exit 1; }; \
	  grep -A2 '^group' $(CECO_RESULTS)/logs/new_paths_$$1_$$2.log >> $(CECO_RESULTS)/reports/new_paths.txt; \
	done
	cat $(CECO_RESULTS)/reports/new_paths.txt
	for mode in func shift; do \
	  $(CECO_ENV) RESULTS_DIR=$(CURDIR)/$(CECO_RESULTS) REPORTS_DIR=$(CURDIR)/$(CECO_RESULTS)/reports STAGE=6_final \
	    CORNER=slow MODE=$$mode SPEF=$(CURDIR)/$(CECO_RESULTS)/6_final_slow.spef \
	    SDC_FUNC=$(CURDIR)/constraints/dcc_chip.func.sdc SDC_SHIFT=$(CURDIR)/constraints/dcc_chip.shift.sdc \
	    $(CECO_OPENROAD) flow/scripts/path_classes.tcl > $(CECO_RESULTS)/logs/classes_$$mode.log 2>&1 \
	    || { tail -5 $(CECO_RESULTS)/logs/classes_$$mode.log; exit 1; }; \
	done

# PAD LIST
# The pad list written from revision 1.2's database, with the header of the compact part's, must equal
# doc/pad_list_compact.rst byte for byte.
.PHONY: compact-eco-pad-list
compact-eco-pad-list:
	$(MAKE) pad-list DOCS_FLOW=$(CECO_RESULTS) PAD_LIST=$(CECO_DIR)/pad_list.rst RUN=r24 COMMIT=70a7b2e \
	  PAD_LIST_OPTIONS="--title 'Pad list of the compact part' --scan-section 'Scan chains' \
	  --scan-citation 'Compact outline, Scan chains' --command 'make pad-list-compact'"
	cmp $(CECO_DIR)/pad_list.rst doc/pad_list_compact.rst
	@echo "pad list of revision 1.2 equals doc/pad_list_compact.rst"

# The spare check's metal-only mode seen to fail: on a copy of the changed database where a used spare has
# lost its output net (its inputs then lie on logic nets, not on its group's low tie), and on one where a
# spare flop drives a used spare's output net
.PHONY: compact-eco-spares-test
compact-eco-spares-test: $(CECO_RESULTS)/6_final.odb
	mkdir -p $(CECO_DIR)/spares_test
	for kind in half_wired flop_drives; do \
	  $(CECO_ENV) ECO_DB=$(CECO_RESULTS)/6_final.odb BAD_KIND=$$kind BAD_ODB=$(CECO_DIR)/spares_test/$$kind.odb \
	    $(CECO_OPENROAD) compact_eco/scripts/bad_spares.tcl > $(CECO_DIR)/spares_test/$$kind.make.log 2>&1 \
	    || { tail -5 $(CECO_DIR)/spares_test/$$kind.make.log; exit 1; }; \
	  grep '^bad input' $(CECO_DIR)/spares_test/$$kind.make.log; \
	  ! SPARE_ECO=1 $(call SPARE_CHECK,$(CECO_DIR)/spares_test/$$kind.odb,$(CECO_RESULTS)/reports/scan_chain_order.txt) \
	    > $(CECO_DIR)/spares_test/$$kind.log 2>&1 || { echo "spare check (metal-only mode) passed the $$kind input"; exit 1; }; \
	  grep -q '^FAIL' $(CECO_DIR)/spares_test/$$kind.log || { echo "spare check (metal-only mode) ended without a verdict on $$kind"; exit 1; }; \
	  grep -h '^MISS' $(CECO_DIR)/spares_test/$$kind.log | head -3; \
	done
