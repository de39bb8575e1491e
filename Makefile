# ============================================================================
# Makefile : implementation flow of the slice and the top
# ============================================================================

LEVEL       ?= dsc_slice
NUM_THREADS ?= 4
PYTHON      ?= python3
YOSYS       ?= yosys
OPENROAD    ?= openroad
BUILD_DIR   ?= build/$(LEVEL)

LOGS   := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps
HASH   := $(PYTHON) tools/stage_hash.py
export LEVEL NUM_THREADS BUILD_DIR VIEWS_DIR

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Synthesis reads the RTL list of the level's design description, the one
# that sign-off reads.
DESIGN_JSON := $(if $(filter dsc_top,$(LEVEL)),design.json,designs/$(LEVEL).json)
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export RTL_FILES

# The top reads the slice through its abstract and timing models, which
# sign-off reads from the same place.
VIEWS_DIR := build/views
ifeq ($(LEVEL),dsc_top)
MACRO_VIEWS := $(addprefix $(VIEWS_DIR)/dsc_slice,.lef _SS.lib _TT.lib _FF.lib)
endif

SETTINGS  := flow/settings/asap7.tcl flow/settings/$(LEVEL).tcl
SDC       := flow/sdc/$(LEVEL).sdc
STAGE_TCL := flow/scripts/load.tcl flow/scripts/read_sdc.tcl $(SETTINGS) $(SDC) $(MACRO_VIEWS)

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan pdn gpl place abstract check-floorplan vt-share image clean-level ci FORCE
synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
gpl:       $(BUILD_DIR)/4_gpl.odb
place:     $(BUILD_DIR)/4_place.odb

$(STAMPS)/synth.hash: FORCE
	@$(HASH) $@ flow/scripts/synth.tcl $(SETTINGS) $(RTL_FILES)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(YOSYS) -c flow/scripts/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	  || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@grep -A1 "Chip area for module" $(BUILD_DIR)/reports/synth_stat.txt
	$(PYTHON) tools/vt_share.py $@

$(STAMPS)/floorplan.hash: $(BUILD_DIR)/1_synth.v $(MACRO_VIEWS) FORCE
	@$(HASH) $@ $< flow/scripts/floorplan.tcl flow/scripts/floorplan_$(LEVEL).tcl \
	  flow/scripts/scan_replace.tcl flow/scripts/utilization.tcl $(STAGE_TCL)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD_RUN) flow/scripts/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 \
	  || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	@tail -1 $(BUILD_DIR)/reports/floorplan_utilization.txt

$(STAMPS)/pdn.hash: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(HASH) $@ $< flow/scripts/pdn.tcl flow/scripts/pdn_$(LEVEL).tcl $(STAGE_TCL)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD_RUN) flow/scripts/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 \
	  || (tail -20 $(LOGS)/3_pdn.log; exit 1)

$(STAMPS)/gpl.hash: $(BUILD_DIR)/3_pdn.odb FORCE
	@$(HASH) $@ $< flow/scripts/gpl.tcl flow/scripts/checks.tcl $(STAGE_TCL)

$(BUILD_DIR)/4_gpl.odb: $(STAMPS)/gpl.hash
	$(OPENROAD_RUN) flow/scripts/gpl.tcl > $(LOGS)/4_gpl.log 2>&1 \
	  || (grep -E "^(check|\[ERROR)" $(LOGS)/4_gpl.log; tail -5 $(LOGS)/4_gpl.log; exit 1)

$(STAMPS)/place.hash: $(BUILD_DIR)/4_gpl.odb FORCE
	@$(HASH) $@ $< flow/scripts/place.tcl $(STAGE_TCL)

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.hash
	$(OPENROAD_RUN) flow/scripts/place.tcl > $(LOGS)/4_place.log 2>&1 \
	  || (tail -20 $(LOGS)/4_place.log; exit 1)
	@cat $(BUILD_DIR)/reports/4_place_summary.txt

FORCE:

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The slice's abstract and one timing model per corner, each written in a
# session of its own. The abstract comes with the SS model.
ABSTRACT_SOURCE ?= 4_place
export ABSTRACT_SOURCE

abstract: $(addprefix $(VIEWS_DIR)/$(LEVEL),.lef _SS.lib _TT.lib _FF.lib)

$(STAMPS)/abstract.hash: $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb FORCE
	@$(HASH) $@ $< flow/scripts/abstract.tcl $(STAGE_TCL)

$(VIEWS_DIR)/$(LEVEL)_%.lib: $(STAMPS)/abstract.hash
	@mkdir -p $(VIEWS_DIR)
	CORNERS=$(shell echo $* | tr A-Z a-z) TIMING_MODEL=1 $(OPENROAD_RUN) flow/scripts/abstract.tcl \
	  > $(LOGS)/abstract_$*.log 2>&1 || (tail -20 $(LOGS)/abstract_$*.log; exit 1)

$(VIEWS_DIR)/$(LEVEL).lef: $(VIEWS_DIR)/$(LEVEL)_SS.lib
	@test -f $@

ifeq ($(LEVEL),dsc_top)
$(MACRO_VIEWS): FORCE
	$(MAKE) abstract LEVEL=dsc_slice BUILD_DIR=build/dsc_slice
endif

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/4_place.odb
	$(PYTHON) tools/check_floorplan.py --level $(LEVEL) --build $(BUILD_DIR)

vt-share: $(BUILD_DIR)/4_place.odb
	$(PYTHON) tools/vt_share.py $<

image: $(BUILD_DIR)/4_place.odb
	$(PYTHON) tools/layout_image.py --def $(BUILD_DIR)/4_place.def \
	  $(if $(filter dsc_top,$(LEVEL)),--lef build/dsc_slice/dsc_slice.lef) \
	  --png $(BUILD_DIR)/reports/4_place.png

clean-level:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function at both levels, the slice placed and held to its floorplan, and
# the constraints of both levels held to their limits.
ci:
	tools/ci.sh
