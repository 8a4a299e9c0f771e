DESIGN := dcc_chip
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/..)

# The sign-off level, its design file and its SDC by mode. A speed grade is a level of its own with the same top.
LEVEL ?= $(DESIGN)
DESIGN_FILE ?= $(ROOT)/design.json

# Settings that a level changes, such as a speed grade's clock tree
LEVEL_SETTINGS := $(wildcard $(FLOW_DIR)/levels/$(LEVEL).mk)
ifneq ($(LEVEL_SETTINGS),)
include $(LEVEL_SETTINGS)
endif

# The FIFOs' SRAM, unless the level names another
SRAM_NAME ?= RM_IHPSG13_2P_1024x32_c2_bm_bist
export SRAM_NAME

THREADS ?= 4
RESULTS_DIR ?= $(ROOT)/build/flow/$(DESIGN)
REPORTS_DIR := $(RESULTS_DIR)/reports
LOGS_DIR := $(RESULTS_DIR)/logs
EARLY_DIR ?= $(ROOT)/build/signoff_early
HANDOFF_DIR ?= $(ROOT)/build/handoff

RTL_FILES := $(addprefix $(ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE)))
CORE_PERIOD_PS := $(shell python3 -c 'import json, sys; \
  print(round(1000 * [c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"][0]["period_ns"]))' \
  $(DESIGN_FILE))

export FLOW_SCRIPTS := $(FLOW_DIR)/scripts
export RESULTS_DIR REPORTS_DIR RTL_FILES HANDOFF_DIR CORE_PERIOD_PS
# A level without constraints of its own names the level whose SDC it keeps
SDC_LEVEL ?= $(LEVEL)
export SDC_FUNC := $(ROOT)/constraints/$(SDC_LEVEL).func.sdc
export SDC_SHIFT := $(ROOT)/constraints/$(SDC_LEVEL).shift.sdc
export SPEC := $(ROOT)/doc/interface.rst
export TMPDIR := /tmp
export OMP_NUM_THREADS := $(THREADS)

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
IMAGE_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef,$(PLATFORM_LEF)/sg13g2_stdcell.lef,$(PLATFORM_LEF)/sg13g2_io.lef,$(PLATFORM_LEF)/bondpad_70x70.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM_NAME).lef

# Runs one stage with its log, and adds its wall time to the stage table
define stage
	@mkdir -p $(REPORTS_DIR) $(LOGS_DIR)
	@echo "$(1): $(2)"
	@start=$$(date +%s); cd $(ROOT) && $(2) > $(LOGS_DIR)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS_DIR)/stage_times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(LOGS_DIR)/$(1).log; exit $$status; fi
endef

.PHONY: synth unit_cells floorplan pdn place place_report check_floorplan scan check_scan cts cts_report grt grt_report route final \
  gds handoff early ci clean

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
pdn: $(RESULTS_DIR)/2_pdn.odb
place: $(RESULTS_DIR)/3_place.odb
scan: $(RESULTS_DIR)/3_scan.odb
cts: $(RESULTS_DIR)/4_cts.odb
grt: $(RESULTS_DIR)/5_grt.odb
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/1_synth.v: $(RTL_FILES) $(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/scripts/libraries.tcl
	$(call stage,1_synth,yosys -c $(FLOW_DIR)/scripts/synth.tcl)

# Cell count of each unit, from a synthesis that keeps the hierarchy
unit_cells: $(RTL_FILES) $(FLOW_DIR)/scripts/unit_cells.tcl $(FLOW_DIR)/scripts/libraries.tcl
	$(call stage,1_unit_cells,yosys -c $(FLOW_DIR)/scripts/unit_cells.tcl)

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/1_synth.v $(SDC_FUNC) $(FLOW_DIR)/scripts/floorplan.tcl \
  $(FLOW_DIR)/scripts/scan_swap.tcl $(LEVEL_SETTINGS)
	$(call stage,2_floorplan,$(OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl)

$(RESULTS_DIR)/2_pdn.odb: $(RESULTS_DIR)/2_floorplan.odb $(FLOW_DIR)/scripts/pdn.tcl
	$(call stage,2_pdn,$(OPENROAD) $(FLOW_DIR)/scripts/pdn.tcl)

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_pdn.odb $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/io_flops.tcl $(LEVEL_SETTINGS) \
  $(FLOW_DIR)/scripts/sram_pin_buffers.tcl $(FLOW_DIR)/scripts/cell_edit.tcl $(FLOW_DIR)/scripts/id_block.tcl
	$(call stage,3_place,$(OPENROAD) $(FLOW_DIR)/scripts/place.tcl)

$(RESULTS_DIR)/3_scan.odb: $(RESULTS_DIR)/3_place.odb $(FLOW_DIR)/scripts/scan.tcl $(FLOW_DIR)/scripts/spares.tcl $(LEVEL_SETTINGS)
	$(call stage,3_scan,$(OPENROAD) $(FLOW_DIR)/scripts/scan.tcl)

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_scan.odb $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/cts_shift.tcl $(LEVEL_SETTINGS) \
  $(FLOW_DIR)/scripts/clock_balance.tcl $(FLOW_DIR)/scripts/cell_edit.tcl \
  $(SDC_FUNC) $(SDC_SHIFT)
	$(call stage,4_cts,$(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl)
	$(call stage,4_cts_shift,$(OPENROAD) $(FLOW_DIR)/scripts/cts_shift.tcl)

cts_report: $(RESULTS_DIR)/4_cts.odb
	$(call stage,4_report_slow,STAGE=4_cts CORNER=slow $(OPENROAD) $(FLOW_DIR)/scripts/clock_report.tcl)
	$(call stage,4_report_fast,STAGE=4_cts CORNER=fast $(OPENROAD) $(FLOW_DIR)/scripts/clock_report.tcl)
	$(call stage,4_report_shift_slow,STAGE=4_cts CORNER=slow MODE=shift $(OPENROAD) $(FLOW_DIR)/scripts/clock_report.tcl)
	$(call stage,4_report_shift_fast,STAGE=4_cts CORNER=fast MODE=shift $(OPENROAD) $(FLOW_DIR)/scripts/clock_report.tcl)
	$(call stage,4_clock_slew,CHECK_DB=$(RESULTS_DIR)/4_cts.odb $(OPENROAD) $(FLOW_DIR)/scripts/clock_slew.tcl)

$(RESULTS_DIR)/5_grt.odb: $(RESULTS_DIR)/4_cts.odb $(FLOW_DIR)/scripts/grt.tcl $(LEVEL_SETTINGS)
	$(call stage,5_grt,QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(THREADS) \
	  $(FLOW_DIR)/scripts/grt.tcl)

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_grt.odb $(FLOW_DIR)/scripts/route.tcl
	$(call stage,5_route,$(OPENROAD) $(FLOW_DIR)/scripts/route.tcl)

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/5_route.odb $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/extract.tcl $(LEVEL_SETTINGS) \
  $(if $(ELECTRICAL_ECO),$(FLOW_DIR)/scripts/eco_electrical.tcl) \
  $(FLOW_DIR)/scripts/clock_balance.tcl $(FLOW_DIR)/scripts/cell_edit.tcl
	$(call stage,6_extract,EXTRACT_DB=$(RESULTS_DIR)/5_route.odb EXTRACT_SPEF=$(RESULTS_DIR)/5_route.spef \
	  $(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl)
	$(call stage,6_eco,$(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl)
	$(call stage,6_extract_final,EXTRACT_DB=$(RESULTS_DIR)/6_final.odb EXTRACT_SPEF=$(RESULTS_DIR)/6_final.spef \
	  $(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl)
ifneq ($(ELECTRICAL_ECO),)
	$(call stage,6_eco_electrical,$(OPENROAD) $(FLOW_DIR)/scripts/eco_electrical.tcl)
	$(call stage,6_extract_electrical,EXTRACT_DB=$(RESULTS_DIR)/6_final.odb EXTRACT_SPEF=$(RESULTS_DIR)/6_final.spef \
	  $(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl)
endif

# GDS
# Streamed from the final DEF with the kit's cell, pad, bond pad and SRAM layouts, then sealed and filled.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds,$(PLATFORM_DIR)/gds/sg13g2_io.gds,$(PLATFORM_DIR)/gds/bondpad_70x70.gds,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_NAME).gds

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(FLOW_DIR)/scripts/stream_gds.py $(FLOW_DIR)/scripts/fill.py
	$(call stage,6_stream,klayout -b -r $(FLOW_DIR)/scripts/stream_gds.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lefs=$(IMAGE_LEFS) -rd gds=$(STREAM_GDS) \
	  -rd layout_def=$(RESULTS_DIR)/6_final.def -rd output=$(RESULTS_DIR)/6_stream.gds)
	$(call stage,6_fill,klayout -b -r $(FLOW_DIR)/scripts/fill.py -rd layout_in=$(RESULTS_DIR)/6_stream.gds \
	  -rd layout_out=$@ -rd image=$(REPORTS_DIR)/6_final.png)

# HAND-OFF VIEWS
# Netlists, abstract, SDC by mode and the copies of the GDS and the SPEF files, then a Liberty model for
# each corner in a session of its own. The views are written a second time, with one thread, into a scratch
# folder and must match byte for byte. Then every view is read back.
HANDOFF_WORK := $(RESULTS_DIR)/handoff_work
HANDOFF_REPEAT := $(RESULTS_DIR)/handoff_repeat
HANDOFF_CHECK := HANDOFF_WORK=$(HANDOFF_WORK)/first DESIGN=$(DESIGN) $(OPENROAD) $(FLOW_DIR)/scripts/handoff_check.tcl

# Writes the views into $(1) with scratch files in $(2), stage names ending in $(3), on $(4) threads
define handoff_views
	$(call stage,7_handoff$(3),HANDOFF_DIR=$(1) HANDOFF_WORK=$(2) \
	  openroad -no_init -no_splash -threads $(4) -exit $(FLOW_DIR)/scripts/handoff.tcl)
	$(call stage,7_handoff$(3)_slow,CORNER=slow HANDOFF_DIR=$(1) HANDOFF_WORK=$(2) \
	  openroad -no_init -no_splash -threads $(4) -exit $(FLOW_DIR)/scripts/handoff.tcl)
	$(call stage,7_handoff$(3)_typ,CORNER=typ HANDOFF_DIR=$(1) HANDOFF_WORK=$(2) \
	  openroad -no_init -no_splash -threads $(4) -exit $(FLOW_DIR)/scripts/handoff.tcl)
	$(call stage,7_handoff$(3)_fast,CORNER=fast HANDOFF_DIR=$(1) HANDOFF_WORK=$(2) \
	  openroad -no_init -no_splash -threads $(4) -exit $(FLOW_DIR)/scripts/handoff.tcl)
endef

handoff: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds $(SDC_FUNC) $(SDC_SHIFT) \
  $(addprefix $(FLOW_DIR)/scripts/,handoff.tcl handoff_timing.tcl handoff_views.py handoff_check.tcl handoff_gds.py)
	rm -f $(HANDOFF_DIR)/$(DESIGN).* $(HANDOFF_DIR)/$(DESIGN)_*
	rm -rf $(HANDOFF_WORK) $(HANDOFF_REPEAT)
	$(call handoff_views,$(HANDOFF_DIR),$(HANDOFF_WORK)/first,,$(THREADS))
	$(call handoff_views,$(HANDOFF_REPEAT),$(HANDOFF_WORK)/repeat,_repeat,1)
	$(call stage,7_handoff_repeat_compare,diff -r -q -s $(HANDOFF_DIR) $(HANDOFF_REPEAT))
	$(call stage,7_check_abstract,CHECK=abstract $(HANDOFF_CHECK))
	$(call stage,7_check_gds,klayout -b -r $(FLOW_DIR)/scripts/handoff_gds.py -rd gds=$(HANDOFF_DIR)/$(DESIGN).gds \
	  -rd lef=$(HANDOFF_DIR)/$(DESIGN).lef -rd layer_map=$(PLATFORM_DIR)/sg13g2.map)
	$(call stage,7_check_physical,CHECK=physical $(HANDOFF_CHECK))
	$(call stage,7_check_slow,CHECK=flat CORNER=slow $(HANDOFF_CHECK))
	$(call stage,7_check_slow_model,CHECK=model CORNER=slow $(HANDOFF_CHECK))
	$(call stage,7_check_typ,CHECK=flat CORNER=typ $(HANDOFF_CHECK))
	$(call stage,7_check_typ_model,CHECK=model CORNER=typ $(HANDOFF_CHECK))
	$(call stage,7_check_fast,CHECK=flat CORNER=fast $(HANDOFF_CHECK))
	$(call stage,7_check_fast_model,CHECK=model CORNER=fast $(HANDOFF_CHECK))
	@grep -h -E '^(abstract|gds|physical netlist|netlist|SPEF|SDC|model):' $(addprefix $(LOGS_DIR)/7_check_,\
	  abstract.log gds.log physical.log slow.log slow_model.log typ.log typ_model.log fast.log fast_model.log)
	@ls -l $(HANDOFF_DIR)

grt_report: $(RESULTS_DIR)/5_grt.odb
	$(call stage,5_report_slow,STAGE=5_grt CORNER=slow SPEF=$(RESULTS_DIR)/5_grt_slow.spef \
	  $(OPENROAD) $(FLOW_DIR)/scripts/clock_report.tcl)
	$(call stage,5_report_fast,STAGE=5_grt CORNER=fast SPEF=$(RESULTS_DIR)/5_grt_fast.spef \
	  $(OPENROAD) $(FLOW_DIR)/scripts/clock_report.tcl)
	$(call stage,5_report_shift_slow,STAGE=5_grt CORNER=slow MODE=shift SPEF=$(RESULTS_DIR)/5_grt_slow.spef \
	  $(OPENROAD) $(FLOW_DIR)/scripts/clock_report.tcl)
	$(call stage,5_report_shift_fast,STAGE=5_grt CORNER=fast MODE=shift SPEF=$(RESULTS_DIR)/5_grt_fast.spef \
	  $(OPENROAD) $(FLOW_DIR)/scripts/clock_report.tcl)
	$(call stage,5_image,klayout -b -r $(FLOW_DIR)/scripts/congestion_image.py -rd layout=$(REPORTS_DIR)/5_grt.def \
	  -rd heatmap=$(REPORTS_DIR)/grt_congestion.csv -rd image=$(REPORTS_DIR)/5_grt_congestion.png -rd lefs=$(IMAGE_LEFS))

check_scan: $(RESULTS_DIR)/3_scan.odb
	$(call stage,check_scan,CHECK_DB=$(RESULTS_DIR)/3_scan.odb CHAIN_TABLE=$(REPORTS_DIR)/scan_chains.txt \
	  $(OPENROAD) $(FLOW_DIR)/scripts/check_scan.tcl)

place_report: $(RESULTS_DIR)/3_place.odb
	$(call stage,3_report_slow,CORNER=slow $(OPENROAD) $(FLOW_DIR)/scripts/report.tcl)
	$(call stage,3_report_fast,CORNER=fast $(OPENROAD) $(FLOW_DIR)/scripts/report.tcl)
	$(call stage,3_image,klayout -b -r $(FLOW_DIR)/scripts/layout_image.py -rd layout=$(REPORTS_DIR)/3_place.def \
	  -rd image=$(REPORTS_DIR)/3_place.png -rd lefs=$(IMAGE_LEFS))

check_floorplan: $(RESULTS_DIR)/3_place.odb
	$(call stage,check_floorplan,CHECK_DB=$(RESULTS_DIR)/3_place.odb $(OPENROAD) $(FLOW_DIR)/scripts/check_floorplan.tcl)

early: $(RESULTS_DIR)/3_place.odb
	cd $(ROOT) && signoff run signoff/$(LEVEL).toml --early $(RESULTS_DIR)/3_place.odb --out $(EARLY_DIR) -j $(THREADS)

ci: place check_floorplan early

clean:
	rm -rf $(RESULTS_DIR) $(EARLY_DIR)

# BANDS AND PATH CLASSES
# Density of each band of the floorplan, and the worst setup path of each class at the slow corner in both
# modes, at placement and at global route
bands_place: $(RESULTS_DIR)/3_place.odb
	$(call stage,3_bands,CHECK_DB=$(RESULTS_DIR)/3_place.odb $(OPENROAD) $(FLOW_DIR)/scripts/band_density.tcl)
	@sed -n '1,14p' $(LOGS_DIR)/3_bands.log

classes_place: $(RESULTS_DIR)/3_place.odb
	$(call stage,3_classes_func,STAGE=3_place CORNER=slow $(OPENROAD) $(FLOW_DIR)/scripts/path_classes.tcl)
	$(call stage,3_classes_shift,STAGE=3_place CORNER=slow MODE=shift $(OPENROAD) $(FLOW_DIR)/scripts/path_classes.tcl)

bands_grt: $(RESULTS_DIR)/5_grt.odb
	$(call stage,5_bands,CHECK_DB=$(RESULTS_DIR)/5_grt.odb $(OPENROAD) $(FLOW_DIR)/scripts/band_density.tcl)
	@sed -n '1,14p' $(LOGS_DIR)/5_bands.log

classes_grt: $(RESULTS_DIR)/5_grt.odb
	$(call stage,5_classes_func,STAGE=5_grt CORNER=slow SPEF=$(RESULTS_DIR)/5_grt_slow.spef \
	  $(OPENROAD) $(FLOW_DIR)/scripts/path_classes.tcl)
	$(call stage,5_classes_shift,STAGE=5_grt CORNER=slow MODE=shift SPEF=$(RESULTS_DIR)/5_grt_slow.spef \
	  $(OPENROAD) $(FLOW_DIR)/scripts/path_classes.tcl)
