# PAD LIST AND DATA SHEET
# From the build folders of one run: RUN names it (make pad-list datasheet RUN=r07), COMMIT defaults to HEAD.
# The data sheet times each corner on its own SPEF, 6_final_slow.spef and 6_final_fast.spef unless SPEF_SLOW
# and SPEF_FAST say otherwise.
DOCS_FLOW ?= build/flow/dcc_chip
DOCS_SIGNOFF ?= build/signoff/dcc_chip
DOCS_POWER ?= build/power
DOCS_BUILD ?= build/datasheet
DOCS_SDC ?= constraints/dcc_chip.func.sdc
COMMIT ?= $(shell git rev-parse --short HEAD)
SPEF_SLOW ?= $(DOCS_FLOW)/6_final_slow.spef
SPEF_FAST ?= $(DOCS_FLOW)/6_final_fast.spef

.PHONY: pad-list pad-list-compact pad-list-shallow datasheet datasheet-lanes

# Rewrites doc/pad_list.rst (PAD_LIST), and fails where the pads differ from the interface note or the scan plan
PAD_LIST ?= doc/pad_list.rst

pad-list:
	$(if $(RUN),,$(error RUN is not set (the run's name, for example RUN=r07)))
	$(PYTHON) flow/scripts/pad_list.py $(DOCS_FLOW)/6_final.odb --run $(RUN) --commit $(COMMIT) \
	  --build build/pad_list --output $(PAD_LIST) $(PAD_LIST_OPTIONS)

# The compact part's pad list, checked against its own scan table
pad-list-compact:
	$(MAKE) pad-list DOCS_FLOW=build/compact/flow PAD_LIST=doc/pad_list_compact.rst PAD_LIST_OPTIONS="--title \
	  'Pad list of the compact part' --scan-section 'Scan chains' --scan-citation 'Compact outline, Scan chains' \
	  --command 'make pad-list-compact'"

# The shallow part's pad list, checked against its own scan table
pad-list-shallow:
	$(MAKE) pad-list DOCS_FLOW=build/shallow/flow PAD_LIST=doc/pad_list_shallow.rst PAD_LIST_OPTIONS="--title \
	  'Pad list of the shallow part' --scan-section 'Shallow scan chains' --scan-citation 'Shallow part, Shallow scan chains' \
	  --command 'make pad-list-shallow'"

# Prints every figure of doc/datasheet.rst and leaves them in $(DOCS_BUILD)/figures.rst
datasheet:
	$(if $(RUN),,$(error RUN is not set (the run's name, for example RUN=r07)))
	$(PYTHON) flow/scripts/datasheet.py --run $(RUN) --commit $(COMMIT) --flow $(DOCS_FLOW) \
	  --spef-slow $(SPEF_SLOW) --spef-fast $(SPEF_FAST) --signoff $(DOCS_SIGNOFF) --power $(DOCS_POWER) \
	  --sdc $(DOCS_SDC) --build $(DOCS_BUILD) --threads $(THREADS)

# Prints the lane skew block alone, from the reports of make clock-check in DOCS_FLOW
datasheet-lanes:
	$(if $(RUN),,$(error RUN is not set (the run's name, for example RUN=r07)))
	$(PYTHON) flow/scripts/datasheet.py --lane-skew --run $(RUN) --commit $(COMMIT) --flow $(DOCS_FLOW) \
	  --build $(DOCS_BUILD)
