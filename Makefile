# ============================================================================
# Makefile : implementation flow of the slice and the top
# ============================================================================

LEVEL       ?= dsc_slice
REVISION    ?= base
PYTHON      ?= python3
YOSYS       ?= yosys
OPENROAD    ?= openroad
BUILD_DIR   ?= build/$(if $(filter final,$(REVISION)),final/)$(LEVEL)

# Detailed routing gives a different result on another thread count, so
# each build pins the count that its signed-off run used: 4 for the final
# revision's slice, 8 for everything else.
ifeq ($(LEVEL)-$(REVISION),dsc_slice-final)
override NUM_THREADS := 4
else
override NUM_THREADS := 8
endif

LOGS   := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps
HASH   := $(PYTHON) tools/stage_hash.py
VIEWS_DIR   ?= build/views
SLICE_BUILD ?= build/dsc_slice
SLICE_REVISION ?= base
export LEVEL NUM_THREADS BUILD_DIR VIEWS_DIR SLICE_BUILD

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Synthesis reads the RTL list of the level's design description, the one
# that sign-off reads.
DESIGN_JSON := $(if $(filter dsc_top,$(LEVEL)),design.json,designs/$(LEVEL).json)
ifeq ($(REVISION),final)
DESIGN_JSON := build/final/$(LEVEL)_final.json
endif

# The final revision's description appears only once final-rtl has run.
RTL_FILES ?= $(shell test -f $(DESIGN_JSON) && \
  $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export RTL_FILES

# The top reads the slice through its abstract and timing models, which
# sign-off reads from the same place.
ifeq ($(LEVEL),dsc_top)
MACRO_VIEWS := $(addprefix $(VIEWS_DIR)/dsc_slice,.lef _SS.lib _TT.lib _FF.lib)
endif

# The top stitches its scan segments on the global placement, hangs the
# slices' clock pins on its tree by a stage script of its own, and traces
# its chains through the slices on the final database.
CTS_TCL   := flow/scripts/cts.tcl
GRT_TCL   := flow/scripts/grt.tcl
# Each level's final stage retries the router on a pin without access point.
FINAL_TCL      := flow/scripts/final_$(LEVEL).tcl
FINAL_WRAP_TCL  = $(subst :, ,:$(FINAL_TCL) flow/scripts/route_retry.tcl)
ifeq ($(LEVEL),dsc_top)
CTS_TCL       := flow/scripts/cts_dsc_top.tcl
# The leading space appends these to STAGE_TCL, which ends in the views.
TOP_SCAN_TCL  := $(subst :, ,:flow/scripts/scan_stitch_dsc_top.tcl flow/scripts/scan_trace_dsc_top.tcl)
TOP_SCAN_RUN   = $(OPENROAD_RUN) flow/scripts/scan_stitch_dsc_top.tcl > $(LOGS)/4_scan.log 2>&1 \
                 || (tail -20 $(LOGS)/4_scan.log; exit 1)
ECO_STEPS_TCL := $(subst :, ,:flow/scripts/eco_slew.tcl)
TOP_TRACE_RUN  = SCAN_TRACE_SOURCE=6_final $(OPENROAD_RUN) flow/scripts/scan_trace_dsc_top.tcl \
                 > $(LOGS)/6_scan_trace.log 2>&1 || (tail -20 $(LOGS)/6_scan_trace.log; exit 1)
ECO_TRACE_RUN  = SCAN_TRACE_SOURCE=7_eco $(OPENROAD_RUN) flow/scripts/scan_trace_dsc_top.tcl \
                 > $(LOGS)/7_scan_trace.log 2>&1 || (tail -20 $(LOGS)/7_scan_trace.log; exit 1)
endif

SETTINGS  := flow/settings/asap7.tcl flow/settings/$(LEVEL).tcl
SDC       := flow/sdc/$(LEVEL).sdc
STAGE_TCL := flow/scripts/load.tcl flow/scripts/read_sdc.tcl $(SETTINGS) $(SDC) $(MACRO_VIEWS)

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)

# Layout views for streaming. The kit's fakeram has no GDS and stays an
# empty cell, a black box to the decks.
KLAYOUT   ?= klayout
PLATFORM  := $(FLOW_HOME)/platforms/asap7
GDS_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM)/lef/fakeram_256x64.lef $(if $(filter dsc_top,$(LEVEL)),$(VIEWS_DIR)/dsc_slice.lef)
BLOCK_GDS := $(if $(filter dsc_top,$(LEVEL)),$(SLICE_BUILD)/7_eco.gds)
CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BLOCK_GDS)
GDS_EMPTY_CELLS := fakeram_256x64

# One top layout serves both revisions: the final revision's top is the
# base's routed top with the final slices' views. The base top's clock tree,
# global route and ECO stages therefore time it with the final slices'
# views as well, in corners ss_final and ff_final (flow/settings/dsc_top.tcl),
# and wait for those views.
ifeq ($(LEVEL)-$(TOP_START),dsc_top-)
FINAL_VIEWS    := $(addprefix build/final/views/dsc_slice,_SS.lib _FF.lib)
REPAIR_CORNERS := CORNERS="ss ff ss_final ff_final"
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan pdn gpl place cts grt route final gds eco eco-gds handoff handoff-level abstract check-floorplan vt-share image clean-level ci signoff FORCE
synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/$(if $(filter final,$(REVISION)),3_pdn,2_floorplan).odb
pdn:       $(BUILD_DIR)/3_pdn.odb
gpl:       $(BUILD_DIR)/4_gpl.odb
place:     $(BUILD_DIR)/4_place.odb
cts:       $(BUILD_DIR)/5_cts.odb
grt:       $(BUILD_DIR)/6_grt.odb
route:     $(BUILD_DIR)/6_route.odb
final:     $(BUILD_DIR)/6_final.odb
gds:       $(BUILD_DIR)/6_final.gds
eco:       $(BUILD_DIR)/7_eco.odb
eco-gds:   $(BUILD_DIR)/7_eco.gds

$(STAMPS)/synth.hash: FORCE
	@$(HASH) $@ flow/scripts/synth.tcl $(SETTINGS) $(RTL_FILES)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(YOSYS) -c flow/scripts/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	  || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@grep -A1 "Chip area for module" $(BUILD_DIR)/reports/synth_stat.txt
	$(PYTHON) tools/vt_share.py $@

ifneq ($(REVISION),final)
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
endif

$(STAMPS)/gpl.hash: $(BUILD_DIR)/3_pdn.odb FORCE
	@$(HASH) $@ $< flow/scripts/gpl.tcl flow/scripts/checks.tcl $(STAGE_TCL)$(TOP_SCAN_TCL)

$(BUILD_DIR)/4_gpl.odb: $(STAMPS)/gpl.hash
	$(OPENROAD_RUN) flow/scripts/gpl.tcl > $(LOGS)/4_gpl.log 2>&1 \
	  || (grep -E "^(check|\[ERROR)" $(LOGS)/4_gpl.log; tail -5 $(LOGS)/4_gpl.log; exit 1)
	$(TOP_SCAN_RUN)

$(STAMPS)/place.hash: $(BUILD_DIR)/4_gpl.odb FORCE
	@$(HASH) $@ $< flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_trace.tcl $(STAGE_TCL)

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.hash
	$(OPENROAD_RUN) flow/scripts/place.tcl > $(LOGS)/4_place.log 2>&1 \
	  || (tail -20 $(LOGS)/4_place.log; exit 1)
	@cat $(BUILD_DIR)/reports/4_place_summary.txt

$(BUILD_DIR)/4_place.def: $(BUILD_DIR)/4_place.odb
	@test -f $@

$(STAMPS)/cts.hash: $(BUILD_DIR)/4_place.odb $(FINAL_VIEWS) FORCE
	@$(HASH) $@ $< $(CTS_TCL) flow/scripts/reports.tcl flow/scripts/checks.tcl $(STAGE_TCL)$(CTS_WRAP_TCL) $(FINAL_VIEWS)

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.hash
	$(REPAIR_CORNERS) $(OPENROAD_RUN) $(CTS_TCL) > $(LOGS)/5_cts.log 2>&1 \
	  || (tail -20 $(LOGS)/5_cts.log; exit 1)
	@cat $(BUILD_DIR)/reports/5_cts_summary.txt

$(STAMPS)/grt.hash: $(BUILD_DIR)/5_cts.odb $(FINAL_VIEWS) FORCE
	@$(HASH) $@ $< flow/scripts/grt.tcl flow/scripts/reports.tcl $(STAGE_TCL)$(GRT_WRAP_TCL) $(FINAL_VIEWS)

$(BUILD_DIR)/6_grt.odb: $(STAMPS)/grt.hash
	$(REPAIR_CORNERS) $(OPENROAD_RUN) $(GRT_TCL) > $(LOGS)/6_grt.log 2>&1 \
	  || (tail -20 $(LOGS)/6_grt.log; exit 1)
	@grep -A12 "GRT-0096" $(LOGS)/6_grt.log | tail -4
	@cat $(BUILD_DIR)/reports/6_grt_repair_summary.txt

$(STAMPS)/route.hash: $(BUILD_DIR)/6_grt.odb FORCE
	@$(HASH) $@ $< flow/scripts/route.tcl $(STAGE_TCL)

$(BUILD_DIR)/6_route.odb: $(STAMPS)/route.hash
	$(OPENROAD_RUN) flow/scripts/route.tcl > $(LOGS)/6_route.log 2>&1 \
	  || (tail -20 $(LOGS)/6_route.log; exit 1)
	@grep "DRT-0199" $(LOGS)/6_route.log | tail -1
	$(PYTHON) tools/check_route_drc.py $(BUILD_DIR)/reports/6_route_drc.rpt || (rm -f $@; exit 1)

$(STAMPS)/extract.hash: $(BUILD_DIR)/6_route.odb FORCE
	@$(HASH) $@ $< flow/scripts/extract.tcl flow/scripts/parasitics.tcl $(STAGE_TCL)

$(BUILD_DIR)/6_route.spef: $(STAMPS)/extract.hash
	$(OPENROAD_RUN) flow/scripts/extract.tcl > $(LOGS)/6_extract.log 2>&1 \
	  || (tail -20 $(LOGS)/6_extract.log; exit 1)

ifeq ($(TOP_START),)
$(STAMPS)/final.hash: $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route.spef FORCE
	@$(HASH) $@ $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_route.spef flow/scripts/final.tcl \
	  flow/scripts/reports.tcl flow/scripts/scan_trace.tcl flow/scripts/parasitics.tcl $(STAGE_TCL)$(TOP_SCAN_TCL)$(FINAL_WRAP_TCL)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.hash
	$(OPENROAD_RUN) $(FINAL_TCL) > $(LOGS)/6_final.log 2>&1 \
	  || (tail -20 $(LOGS)/6_final.log; exit 1)
	@if grep -q "nets rerouted after the hold round" $(LOGS)/6_final.log; then \
	  $(PYTHON) tools/check_route_drc.py $(BUILD_DIR)/reports/6_final_drc.rpt || { rm -f $@; exit 1; }; \
	else echo "final: no hold round, so the stage routed nothing"; fi
	$(TOP_TRACE_RUN)
	@cat $(BUILD_DIR)/reports/6_final_summary.txt

endif

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_final.odb
	@test -f $@

# The GDS is streamed with the kit's cells as instances. KLayout reads the
# LEFs by absolute path, so the vias do not depend on the DEF's folder.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def flow/scripts/stream_gds.py
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd design=$(LEVEL) \
	  -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd empty_cells="$(GDS_EMPTY_CELLS)" \
	  -r flow/scripts/stream_gds.py > $(LOGS)/6_gds.log 2>&1 \
	  || (tail -20 $(LOGS)/6_gds.log; exit 1)
	@tail -1 $(LOGS)/6_gds.log

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The last slew, clock-slew and timing misses are repaired on the final
# database with its extracted parasitics, by Vt swaps that leave every wire
# in place. Sign-off of both levels reads the result.
ifeq ($(TOP_START),)
$(STAMPS)/eco_extract.hash: $(BUILD_DIR)/6_final.odb FORCE
	@$(HASH) $@ $< flow/scripts/eco_extract.tcl flow/scripts/parasitics.tcl $(STAGE_TCL)

$(BUILD_DIR)/6_final.spef: $(STAMPS)/eco_extract.hash
	$(OPENROAD_RUN) flow/scripts/eco_extract.tcl > $(LOGS)/6_final_extract.log 2>&1 \
	  || (tail -20 $(LOGS)/6_final_extract.log; exit 1)

else ifneq ($(LEVEL)-$(RELEASE),dsc_slice-1.1)
# The final revision's top is the base's routed top with the final slices'
# views: its ECO stage starts from the base's result (TOP_START).
$(STAMPS)/start.hash: $(TOP_START)/7_eco.odb $(MACRO_VIEWS) FORCE
	@$(HASH) $@ $(TOP_START)/7_eco.def $(TOP_START)/7_eco.spef $(TOP_START)/1_synth.v \
	  flow/scripts/start_final_top.tcl $(STAGE_TCL)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/start.hash
	@mkdir -p $(LOGS)
	$(OPENROAD_RUN) flow/scripts/start_final_top.tcl > $(LOGS)/6_start.log 2>&1 \
	  || (tail -20 $(LOGS)/6_start.log; exit 1)
	cp $(TOP_START)/7_eco.spef $(BUILD_DIR)/6_final.spef
	cp $(TOP_START)/1_synth.v $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb
	@test -f $@

endif

$(STAMPS)/eco.hash: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(FINAL_VIEWS) FORCE
	@$(HASH) $@ $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef flow/scripts/eco.tcl \
	  flow/scripts/route_retry.tcl flow/scripts/reports.tcl flow/scripts/parasitics.tcl $(STAGE_TCL)$(TOP_SCAN_TCL)$(ECO_STEPS_TCL) \
	  $(FINAL_VIEWS)

$(BUILD_DIR)/7_eco.odb: $(STAMPS)/eco.hash
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	$(REPAIR_CORNERS) $(OPENROAD_RUN) flow/scripts/eco.tcl > $(LOGS)/7_eco.log 2>&1 \
	  || (tail -20 $(LOGS)/7_eco.log; exit 1)
	@grep -q "^eco: clock pins over [0-9.]* ps: [0-9]* before, 0 after" $(LOGS)/7_eco.log \
	  || (grep "^eco: clock" $(LOGS)/7_eco.log; echo "eco: clock network pins are left over the slew limit"; \
	      rm -f $@; exit 1)
	$(ECO_TRACE_RUN)
	@cat $(BUILD_DIR)/reports/7_eco_changes.txt

$(BUILD_DIR)/7_eco.def: $(BUILD_DIR)/7_eco.odb
	@test -f $@

# The top's layout is streamed again when the slice's changes.
$(BUILD_DIR)/7_eco.gds: $(BUILD_DIR)/7_eco.def flow/scripts/stream_gds.py $(BLOCK_GDS)
	$(KLAYOUT) -zz -rd def_file=$< -rd gds_file=$@ -rd design=$(LEVEL) \
	  -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd empty_cells="$(GDS_EMPTY_CELLS)" \
	  -r flow/scripts/stream_gds.py > $(LOGS)/7_gds.log 2>&1 \
	  || (tail -20 $(LOGS)/7_gds.log; exit 1)
	@tail -1 $(LOGS)/7_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One level's abstract, netlist, constraints in func, and one timing model
# and SPEF per corner, each corner in a session of its own, with the GDS
# (make handoff-level LEVEL=...). make handoff writes both levels of both
# revisions: build/handoff/base and build/handoff/final.
HANDOFF_DIR    ?= build/handoff/$(REVISION)
HANDOFF_SOURCE ?= 7_eco
export HANDOFF_DIR HANDOFF_SOURCE

handoff-level: $(addprefix $(HANDOFF_DIR)/$(LEVEL),.lef .v .sdc .gds _SS.lib _TT.lib _FF.lib \
               $(if $(filter dsc_slice,$(LEVEL)),_SS.spef _TT.spef _FF.spef))

# Make exports BUILD_DIR and VIEWS_DIR, so each level names its own.
handoff:
	env -u RTL_FILES $(MAKE) handoff-level LEVEL=dsc_slice BUILD_DIR=build/dsc_slice \
	  VIEWS_DIR=build/views HANDOFF_DIR=build/handoff/base
	env -u RTL_FILES $(MAKE) handoff-level LEVEL=dsc_top BUILD_DIR=build/dsc_top \
	  VIEWS_DIR=build/views SLICE_BUILD=build/dsc_slice HANDOFF_DIR=build/handoff/base
	env -u RTL_FILES $(MAKE) handoff-level LEVEL=dsc_slice REVISION=final \
	  BUILD_DIR=build/final/dsc_slice VIEWS_DIR=build/final/views HANDOFF_DIR=build/handoff/final
	env -u RTL_FILES $(MAKE) handoff-level $(FINAL_TOP_VARS) HANDOFF_DIR=build/handoff/final

$(STAMPS)/handoff.hash: $(BUILD_DIR)/$(HANDOFF_SOURCE).odb FORCE
	@$(HASH) $@ $< flow/scripts/handoff.tcl flow/scripts/parasitics.tcl tools/view_arcs.py \
	  $(DESIGN_JSON) $(STAGE_TCL)

ifeq ($(LEVEL),dsc_slice)
# The slice's abstract and timing models are its partition views, the same
# files that the top was built and signed off with. handoff.tcl writes its
# SPEF per corner, and its netlist and func constraints with the SS corner.
$(HANDOFF_DIR)/$(LEVEL)_%.spef: $(STAMPS)/handoff.hash
	@mkdir -p $(HANDOFF_DIR) $(LOGS)
	CORNERS=$(shell echo $* | tr A-Z a-z) HANDOFF_MODELS=0 $(OPENROAD_RUN) flow/scripts/handoff.tcl \
	  > $(LOGS)/handoff_$*.log 2>&1 || (tail -20 $(LOGS)/handoff_$*.log; rm -f $@; exit 1)

$(HANDOFF_DIR)/$(LEVEL)_%.lib: $(VIEWS_DIR)/$(LEVEL)_%.lib $(HANDOFF_DIR)/$(LEVEL)_%.spef
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL).lef: $(VIEWS_DIR)/$(LEVEL).lef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL).sdc: $(HANDOFF_DIR)/$(LEVEL)_SS.spef
	@test -f $@
else

# Each model gets early clock-to-output arcs from the top's own timing, per
# clock, and is then compared with it, early and late, port by port on each
# clock. The comparison clocks each model at the periods of the level's
# design description.
$(HANDOFF_DIR)/$(LEVEL)_%.lib: $(STAMPS)/handoff.hash
	@mkdir -p $(HANDOFF_DIR) $(LOGS) $(BUILD_DIR)/reports
	CORNERS=$(shell echo $* | tr A-Z a-z) TIMING_MODEL=1 $(OPENROAD_RUN) flow/scripts/handoff.tcl \
	  > $(LOGS)/handoff_$*.log 2>&1 || (tail -20 $(LOGS)/handoff_$*.log; rm -f $@; exit 1)
	$(PYTHON) tools/view_arcs.py add $@ $(BUILD_DIR)/$(LEVEL)_$*.ports.tsv --design $(DESIGN_JSON) \
	  || (rm -f $@; exit 1)
	$(PYTHON) tools/view_arcs.py check $@ $(BUILD_DIR)/$(LEVEL)_$*.ports.tsv --design $(DESIGN_JSON) \
	  --report $(BUILD_DIR)/reports/handoff_$*.tsv || (rm -f $@; exit 1)

$(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL).sdc: $(HANDOFF_DIR)/$(LEVEL)_SS.lib
	@test -f $@
endif

$(HANDOFF_DIR)/$(LEVEL).gds: $(BUILD_DIR)/$(HANDOFF_SOURCE).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

FORCE:

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The slice's abstract and one timing model per corner, each written in a
# session of its own. The abstract comes with the SS model. Views of the
# routed slice, after its ECO stage, carry its real insertion delay, which
# the top's tree is balanced against.
ABSTRACT_SOURCE ?= 7_eco
export ABSTRACT_SOURCE

abstract: $(addprefix $(VIEWS_DIR)/$(LEVEL),.lef _SS.lib _TT.lib _FF.lib)

$(STAMPS)/abstract.hash: $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb FORCE
	@$(HASH) $@ $< flow/scripts/abstract.tcl flow/scripts/parasitics.tcl tools/view_arcs.py $(STAGE_TCL)

# Each model gets early clock-to-output arcs from the slice's own timing,
# and is then compared with it, early and late, port by port.
$(VIEWS_DIR)/$(LEVEL)_%.lib: $(STAMPS)/abstract.hash
	@mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/reports
	CORNERS=$(shell echo $* | tr A-Z a-z) TIMING_MODEL=1 $(OPENROAD_RUN) flow/scripts/abstract.tcl \
	  > $(LOGS)/abstract_$*.log 2>&1 || (tail -20 $(LOGS)/abstract_$*.log; exit 1)
	$(PYTHON) tools/view_arcs.py add $@ $(VIEWS_DIR)/$(LEVEL)_$*.ports.tsv
	$(PYTHON) tools/view_arcs.py check $@ $(VIEWS_DIR)/$(LEVEL)_$*.ports.tsv \
	  --report $(BUILD_DIR)/reports/views_$*.tsv || (rm -f $@; exit 1)

$(VIEWS_DIR)/$(LEVEL).lef: $(VIEWS_DIR)/$(LEVEL)_SS.lib
	@test -f $@

ifeq ($(LEVEL)-$(RELEASE),dsc_top-)
# The top's RTL list is exported, and the slice must read its own.
$(MACRO_VIEWS): FORCE
	env -u RTL_FILES $(MAKE) abstract LEVEL=dsc_slice REVISION=$(SLICE_REVISION) BUILD_DIR=$(SLICE_BUILD) \
	  VIEWS_DIR=$(VIEWS_DIR) TOP_START=
endif

# The final slice's views for the base top's repair corners, built once for
# both files.
ifneq ($(FINAL_VIEWS),)
$(FINAL_VIEWS) &: FORCE
	tools/final_rtl.sh
	env -u RTL_FILES $(MAKE) abstract LEVEL=dsc_slice REVISION=final BUILD_DIR=build/final/dsc_slice \
	  VIEWS_DIR=build/final/views TOP_START=
endif

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/4_place.odb
	$(PYTHON) tools/check_floorplan.py --level $(LEVEL) --revision $(REVISION) --build $(BUILD_DIR)

vt-share: $(BUILD_DIR)/4_place.odb
	$(PYTHON) tools/vt_share.py $<

IMAGE_SOURCE ?= 4_place

image: $(BUILD_DIR)/$(IMAGE_SOURCE).def
	$(PYTHON) tools/layout_image.py --def $< \
	  $(if $(filter dsc_top,$(LEVEL)),--lef $(VIEWS_DIR)/dsc_slice.lef) \
	  --png $(BUILD_DIR)/reports/$(IMAGE_SOURCE).png

clean-level:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Final revision
# ----------------------------------------------------------------------------

# The final revision's RTL, bench and design description: the base's with
# the patches of eco/, in build/final.
.PHONY: final-rtl final-slice-synth final-slice final-top
final-rtl:
	tools/final_rtl.sh

# The final revision's netlist alone, which release 1.1's function stage
# compares with its own.
final-slice-synth: final-rtl
	env -u RTL_FILES $(MAKE) synth LEVEL=dsc_slice REVISION=final BUILD_DIR=build/final/dsc_slice

# The final revision's slice to its ECO'd GDS, in build/final/dsc_slice.
# Make exports the base's RTL list, which the final build must not inherit.
final-slice: final-rtl
	env -u RTL_FILES $(MAKE) eco-gds LEVEL=dsc_slice REVISION=final BUILD_DIR=build/final/dsc_slice

ifeq ($(REVISION),final)
ifneq ($(LEVEL),dsc_slice)
$(error only dsc_slice has a final revision)
endif

# Synthesis reads the patched copy, written again on every run. Its stamp
# hashes content, so the copy's new dates redo nothing.
$(STAMPS)/synth.hash: final-rtl

# The floorplan stage takes die, core, rows, tracks, pins, banks, taps,
# blockages and power grid from the base's database, which is brought up to
# date by the base's own rules first.
BASE_DIR := build/$(LEVEL)

$(BASE_DIR)/3_pdn.odb: FORCE
	env -u RTL_FILES $(MAKE) pdn LEVEL=$(LEVEL) REVISION=base BUILD_DIR=$(BASE_DIR)

$(STAMPS)/floorplan.hash: $(BUILD_DIR)/1_synth.v $(BASE_DIR)/3_pdn.odb FORCE
	@$(HASH) $@ $< $(BASE_DIR)/3_pdn.odb flow/scripts/floorplan_final.tcl \
	  flow/scripts/scan_replace.tcl flow/scripts/utilization.tcl $(STAGE_TCL)

# Its clock tree stage moves stray leaf buffers to their registers, and its
# global route stops at a lower setup floor, for the reasons given in the
# wrappers. The leading space appends each wrapped script to STAGE_TCL.
CTS_TCL      := flow/scripts/cts_final.tcl
CTS_WRAP_TCL := $(subst :, ,:flow/scripts/cts.tcl)
GRT_TCL      := flow/scripts/grt_final.tcl
GRT_WRAP_TCL := $(subst :, ,:$(GRT_TCL))

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/floorplan.hash
	BASE_DIR=$(BASE_DIR) $(OPENROAD_RUN) flow/scripts/floorplan_final.tcl > $(LOGS)/3_floorplan.log 2>&1 \
	  || (tail -20 $(LOGS)/3_floorplan.log; exit 1)
	@tail -1 $(BUILD_DIR)/reports/floorplan_utilization.txt
endif

# The top with six final slices: the base's routed top, its ECO stage run
# again against the final slices' views, and its layout streamed with the
# final slice's.
FINAL_TOP_VARS := LEVEL=dsc_top BUILD_DIR=build/final/dsc_top VIEWS_DIR=build/final/views \
                  SLICE_BUILD=build/final/dsc_slice SLICE_REVISION=final TOP_START=build/dsc_top

final-top: final-slice
	env -u RTL_FILES $(MAKE) eco-gds $(FINAL_TOP_VARS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function at both levels, the slice placed and held to its floorplan, and
# the constraints of both levels held to their limits.
ci:
	tools/ci.sh

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Builds both levels to GDS, runs the sign-off command on each and then the
# project's own checks. It takes hours, so it runs outside CI.
signoff:
	tools/signoff_all.sh

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------

# Release 1.1 changes both revisions' slices as a functional ECO of their
# release 1.0 layouts. Each 1.1 slice starts from its 1.0 build's ECO stage
# (TOP_START, as the final top does), and the 1.1 tops are the base top's
# routed layout with the 1.1 slices' views. The targets below build them,
# and set RELEASE and ECO_REVISION for their own makes only.
.PHONY: release-rtl-1.1 slice-1.1 final-slice-1.1 slice-eco-1.1 final-slice-eco-1.1 slice-views-1.1 final-slice-views-1.1 top-1.1 \
        final-top-1.1 handoff-1.1
R11_SLICE_base  := LEVEL=dsc_slice BUILD_DIR=build/r1_1/dsc_slice VIEWS_DIR=build/r1_1/views \
                   TOP_START=build/dsc_slice
R11_SLICE_final := LEVEL=dsc_slice BUILD_DIR=build/r1_1/final/dsc_slice VIEWS_DIR=build/r1_1/final/views \
                   TOP_START=build/final/dsc_slice
R11_TOP_base    := LEVEL=dsc_top BUILD_DIR=build/r1_1/dsc_top VIEWS_DIR=build/r1_1/views \
                   SLICE_BUILD=build/r1_1/dsc_slice TOP_START=build/dsc_top
R11_TOP_final   := LEVEL=dsc_top BUILD_DIR=build/r1_1/final/dsc_top VIEWS_DIR=build/r1_1/final/views \
                   SLICE_BUILD=build/r1_1/final/dsc_slice TOP_START=build/dsc_top

release-rtl-1.1:
	tools/release_rtl.sh

slice-1.1: release-rtl-1.1
	env -u RTL_FILES $(MAKE) eco-gds RELEASE=1.1 ECO_REVISION=base $(R11_SLICE_base)

final-slice-1.1: release-rtl-1.1
	env -u RTL_FILES $(MAKE) eco-gds RELEASE=1.1 ECO_REVISION=final $(R11_SLICE_final)

# Each 1.1 slice through its ECO stage, short of the record, which
# compares it with the 1.0 layout: a slice implemented again needs only the
# 1.0 netlist and floorplan to get there.
slice-eco-1.1: release-rtl-1.1
	env -u RTL_FILES $(MAKE) eco RELEASE=1.1 ECO_REVISION=base $(R11_SLICE_base)

final-slice-eco-1.1: release-rtl-1.1
	env -u RTL_FILES $(MAKE) eco RELEASE=1.1 ECO_REVISION=final $(R11_SLICE_final)

slice-views-1.1:
	env -u RTL_FILES $(MAKE) abstract RELEASE=1.1 ECO_REVISION=base $(R11_SLICE_base)

final-slice-views-1.1:
	env -u RTL_FILES $(MAKE) abstract RELEASE=1.1 ECO_REVISION=final $(R11_SLICE_final)

top-1.1: slice-1.1
	env -u RTL_FILES $(MAKE) eco-gds RELEASE=1.1 ECO_REVISION=base $(R11_TOP_base)

final-top-1.1: final-slice-1.1
	env -u RTL_FILES $(MAKE) eco-gds RELEASE=1.1 ECO_REVISION=final $(R11_TOP_final)

handoff-1.1:
	env -u RTL_FILES $(MAKE) handoff-level RELEASE=1.1 ECO_REVISION=base $(R11_SLICE_base) \
	  HANDOFF_DIR=build/handoff/r1_1/base
	env -u RTL_FILES $(MAKE) handoff-level RELEASE=1.1 ECO_REVISION=base $(R11_TOP_base) \
	  HANDOFF_DIR=build/handoff/r1_1/base
	env -u RTL_FILES $(MAKE) handoff-level RELEASE=1.1 ECO_REVISION=final $(R11_SLICE_final) \
	  HANDOFF_DIR=build/handoff/r1_1/final
	env -u RTL_FILES $(MAKE) handoff-level RELEASE=1.1 ECO_REVISION=final $(R11_TOP_final) \
	  HANDOFF_DIR=build/handoff/r1_1/final

ifeq ($(RELEASE),1.1)
ifeq ($(filter base final,$(ECO_REVISION)),)
$(error RELEASE=1.1 needs ECO_REVISION=base or final)
endif
ifeq ($(TOP_START),)
$(error RELEASE=1.1 builds start from a release 1.0 build, named by TOP_START)
endif
R11_SOURCE := build/r1_1/$(ECO_REVISION)
DESIGN_JSON := $(R11_SOURCE)/$(LEVEL).json

ifeq ($(LEVEL),dsc_slice)
# Each slice keeps the thread count of the 1.0 build that it patches.
ifeq ($(ECO_REVISION),final)
override NUM_THREADS := 4
else
override NUM_THREADS := 8
endif

# Synthesis reads the 1.1 copy, written again on every run; its stamp
# hashes content.
$(STAMPS)/synth.hash: release-rtl-1.1

# The ECO stage replaces the start's 6_final.odb stage. It patches the 1.0
# layout with the logic that differs between the 1.0 and 1.1 netlists, or
# implements the slice again from the 1.0 floorplan where the netlists do
# not pair or the route does not close (reports/6_function_fallback.txt).
ECO_FLOORPLAN := build/dsc_slice
export ECO_FLOORPLAN

# The stamp holds the scripts of both paths, the patch and the
# re-implementation.
REIMPLEMENT_TCL := $(addprefix flow/scripts/,floorplan_final.tcl scan_replace.tcl utilization.tcl gpl.tcl \
                   checks.tcl place.tcl scan_stitch.tcl cts_final.tcl cts.tcl grt_final.tcl grt.tcl route.tcl \
                   extract.tcl final_dsc_slice.tcl final.tcl reports.tcl)
FUNCTION_INPUTS := $(BUILD_DIR)/1_synth.v $(TOP_START)/1_synth.v $(BUILD_DIR)/reports/6_function_pair.txt \
                   tools/eco_diff.py tools/eco_function.sh flow/scripts/eco_function.tcl flow/scripts/scan_trace.tcl \
                   flow/scripts/route_retry.tcl flow/scripts/eco_extract.tcl flow/scripts/parasitics.tcl \
                   $(ECO_FLOORPLAN)/3_pdn.odb $(STAGE_TCL) $(REIMPLEMENT_TCL)

# Whether the two netlists pair decides the path, from the netlists alone
# (tools/eco_diff.py pair). Only the patch reads the 1.0 layout, so only
# then does the stage wait for it and hold it in its stamp; a slice
# implemented again starts once the 1.0 netlist and floorplan exist.
$(STAMPS)/function.hash: $(BUILD_DIR)/1_synth.v $(TOP_START)/1_synth.v FORCE
	@mkdir -p $(BUILD_DIR)/reports
	@if $(PYTHON) tools/eco_diff.py pair $(TOP_START)/1_synth.v $(BUILD_DIR)/1_synth.v \
	     > $(BUILD_DIR)/reports/6_function_pair.txt 2>&1; then \
	  test -f $(TOP_START)/7_eco.odb -a -f $(TOP_START)/7_eco.def \
	    || { echo "function: the netlists pair, and the patch needs $(TOP_START)/7_eco.odb and .def"; exit 1; }; \
	  $(HASH) $@ $(FUNCTION_INPUTS) $(TOP_START)/7_eco.odb $(TOP_START)/7_eco.def; \
	elif grep -q "^eco_diff: FAIL: the netlists do not pair" $(BUILD_DIR)/reports/6_function_pair.txt; then \
	  $(HASH) $@ $(FUNCTION_INPUTS); \
	else cat $(BUILD_DIR)/reports/6_function_pair.txt; exit 1; fi

# The function stage's database is kept as 6_function.odb, and the router
# reports of its last routing runs are the next stage's input; reports of an
# earlier run are removed first.
ROUTE_REPORTS := $(addprefix $(BUILD_DIR)/reports/,6_route_drc.rpt 6_final_drc.rpt 6_function_drc.rpt)

$(BUILD_DIR)/6_function.odb: $(STAMPS)/function.hash
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	rm -f $(ROUTE_REPORTS) $(BUILD_DIR)/reports/6_clean_drc.rpt $(BUILD_DIR)/reports/6_clean.txt
	OPENROAD_RUN="$(OPENROAD_RUN)" PYTHON=$(PYTHON) tools/eco_function.sh
	mv -f $(BUILD_DIR)/6_final.odb $@
	mv -f $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_function.def
	rm -f $(BUILD_DIR)/6_final.spef
	@cat $(BUILD_DIR)/reports/6_function_changes.txt 2>/dev/null | head -9

# Clock gates and buffers that leave a clock network pin over its target
# at SS are planned one size up (flow/scripts/clock_slew.tcl), and the plan
# is applied ahead of the clean route. Nets that the function stage's
# router reports name are routed again, and the stage fails on any router
# violation left (flow/scripts/route_clean.tcl, tools/check_route_drc.py);
# the parasitics are extracted again after it.
$(STAMPS)/route_clean.hash: $(BUILD_DIR)/6_function.odb FORCE
	@$(HASH) $@ $(BUILD_DIR)/6_function.odb $(wildcard $(ROUTE_REPORTS)) flow/scripts/route_clean.tcl \
	  flow/scripts/clock_slew.tcl flow/scripts/hold_round.tcl flow/scripts/route_retry.tcl \
	  flow/scripts/eco_extract.tcl flow/scripts/parasitics.tcl tools/check_route_drc.py $(STAGE_TCL)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/route_clean.hash
	$(OPENROAD_RUN) flow/scripts/clock_slew.tcl > $(LOGS)/6_clock_slew.log 2>&1 \
	  || (tail -20 $(LOGS)/6_clock_slew.log; exit 1)
	CLOCK_SLEW_PLAN=$(BUILD_DIR)/6_clock_slew.plan ROUTE_REPORTS="$(wildcard $(ROUTE_REPORTS))" \
	  $(OPENROAD_RUN) flow/scripts/route_clean.tcl > $(LOGS)/6_clean.log 2>&1 || (tail -20 $(LOGS)/6_clean.log; exit 1)
	$(PYTHON) tools/check_route_drc.py $(BUILD_DIR)/reports/6_clean_drc.rpt || (rm -f $@; exit 1)
	@cat $(BUILD_DIR)/reports/6_clean.txt
	$(OPENROAD_RUN) flow/scripts/eco_extract.tcl > $(LOGS)/6_final_extract.log 2>&1 \
	  || (tail -20 $(LOGS)/6_final_extract.log; exit 1)
	@if grep -q '^[a-z]' $(BUILD_DIR)/6_clock_slew.plan; then \
	  echo "hold round after the clock-slew plan (flow/scripts/hold_round.tcl)"; \
	  $(OPENROAD_RUN) flow/scripts/hold_round.tcl > $(LOGS)/6_hold_round.log 2>&1 \
	    || { tail -20 $(LOGS)/6_hold_round.log; rm -f $@; exit 1; }; \
	  $(PYTHON) tools/check_route_drc.py $(BUILD_DIR)/reports/6_hold_drc.rpt || { rm -f $@; exit 1; }; \
	  $(OPENROAD_RUN) flow/scripts/eco_extract.tcl > $(LOGS)/6_final_extract.log 2>&1 \
	    || { tail -20 $(LOGS)/6_final_extract.log; rm -f $@; exit 1; }; \
	else echo "clock-slew plan empty: no hold round"; fi

$(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb
	@test -f $@

# The record compares the finished slice with the new netlist at every
# endpoint and with the 1.0 layout, and times both at SS and FF.
eco-gds: $(BUILD_DIR)/reports/7_function.txt

$(BUILD_DIR)/reports/7_function.txt: $(BUILD_DIR)/7_eco.odb $(TOP_START)/7_eco.odb tools/eco_diff.py \
                                     flow/scripts/eco_function_timing.tcl
	$(PYTHON) tools/eco_diff.py verify $(BUILD_DIR)/1_synth.v --def $(BUILD_DIR)/7_eco.def \
	  --report $(BUILD_DIR)/reports/7_function_verify.json > $(LOGS)/7_function_verify.log 2>&1 \
	  || (tail -20 $(LOGS)/7_function_verify.log; exit 1)
	TIMING_SOURCE=$(TOP_START) TIMING_STAGE=7_eco_1_0 $(OPENROAD_RUN) flow/scripts/eco_function_timing.tcl \
	  > $(LOGS)/7_timing_1_0.log 2>&1 || (tail -20 $(LOGS)/7_timing_1_0.log; exit 1)
	TIMING_SOURCE=$(BUILD_DIR) TIMING_STAGE=7_eco_1_1 $(OPENROAD_RUN) flow/scripts/eco_function_timing.tcl \
	  > $(LOGS)/7_timing_1_1.log 2>&1 || (tail -20 $(LOGS)/7_timing_1_1.log; exit 1)
	$(PYTHON) tools/eco_diff.py record $(TOP_START)/7_eco.def $(BUILD_DIR)/7_eco.def --build $(BUILD_DIR) \
	  --out $@
	@cat $@
endif

ifeq ($(LEVEL),dsc_top)
# The slice views are the 1.1 slice's, built by its own rules.
R11_SLICE_START := $(if $(filter final,$(ECO_REVISION)),build/final/dsc_slice,build/dsc_slice)
$(MACRO_VIEWS): FORCE
	env -u RTL_FILES $(MAKE) abstract RELEASE=1.1 ECO_REVISION=$(ECO_REVISION) LEVEL=dsc_slice \
	  BUILD_DIR=$(SLICE_BUILD) VIEWS_DIR=$(VIEWS_DIR) TOP_START=$(R11_SLICE_START)
endif
endif
