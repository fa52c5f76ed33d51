# Boxer-ACD: synthesis and layout of acd_tile and acd_top
#
# Each step is redone when the content of its inputs changes, not their dates: a stage
# depends on a stamp that holds the checksums of its inputs, and the stamp is rewritten
# only when they differ.

THREADS ?= 4
BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
export PLATFORM_DIR THREADS

-include tools/tools.mk
-include tools/sim.mk
-include model/model.mk
-include tb/bench.mk
-include checks/checks.mk

RTL_FILES ?= rtl/acd_pkg.sv $(filter-out rtl/acd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Flops without a scan twin, latches and the platform's congested sizes are never chosen.
# Synthesis also leaves the scan flops to the layout flow.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE) SDF*
export DONT_USE

.PHONY: all lib synth place route handoff signoff tile-% top-% check-floorplan ci-flow pictures early ci FORCE
.DEFAULT_GOAL := all
all: place

# --- library set-up: RVT and LVT cells and the SRAM at SS, TT and FF; never SLVT

CORNERS := ss tt ff
CELL_GROUPS := AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120
CELL_VTS := RVT LVT
cell_libs = $(foreach vt,$(CELL_VTS),$(foreach group,$(CELL_GROUPS),$(BUILD)/lib/$(1)/asap7sc7p5t_$(firstword $(subst _, ,$(group)))_$(vt).lib))
LIB_STAMPS := $(foreach corner,$(CORNERS),$(BUILD)/lib/$(corner)/ready)

lib: $(LIB_STAMPS)

$(BUILD)/lib/%/ready:
	@mkdir -p $(@D)
	@set -e; tag=$$(echo $* | tr a-z A-Z); \
	for vt in $(CELL_VTS); do for group in $(CELL_GROUPS); do \
	  name=$${group%_*}; date=$${group#*_}; \
	  source=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${name}_$${vt}_$${tag}_nldm_$${date}.lib; \
	  if [ -f $$source.gz ]; then zcat $$source.gz > $(@D)/asap7sc7p5t_$${name}_$${vt}.lib; \
	  else cp $$source $(@D)/asap7sc7p5t_$${name}_$${vt}.lib; fi; \
	done; done
	@# the SRAM has a typical view only, which the constraints derate by 10%
	cp $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(@D)/fakeram_256x128.lib
	@touch $@

# --- content stamps

define content_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# --- synthesis

SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SYNTH_LIBS := $(call cell_libs,ss) $(BUILD)/lib/ss/fakeram_256x128.lib

BLACKBOXES_acd_tile :=
BLACKBOXES_acd_top := acd_tile

# $(1) level, $(2) design
define synthesis
$(BUILD)/$(2)/synth/$(2).v: $(BUILD)/$(2)/stamps/synth.sum
	@mkdir -p $(BUILD)/$(2)/logs $(BUILD)/$(2)/synth
	DESIGN=$(2) RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/$(2).func.sdc LIB_FILES="$(SYNTH_LIBS)" \
	LEF_FILES="$(SYNTH_LEFS)" BLACKBOXES="$(BLACKBOXES_$(2))" DONT_USE="$(SYNTH_DONT_USE)" \
	OUT_DIR=$(BUILD)/$(2)/synth $(SYNTHESIZE) > $(BUILD)/$(2)/logs/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(2)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(2)/logs/synth.log || true

$(BUILD)/$(2)/stamps/synth.sum: $(RTL_FILES) tools/synth.tcl constraints/$(2).func.sdc $(LIB_STAMPS) FORCE
	$$(content_stamp)

$(1)-synth: $(BUILD)/$(2)/synth/$(2).v
endef

$(eval $(call synthesis,tile,acd_tile))
$(eval $(call synthesis,top,acd_top))
synth: tile-synth top-synth

# --- layout stages, one flow script and one database each

STAGES := floorplan macros taps grid pins scan_swap global_place scan_stitch place cts global_route route eco final
STAGE_INPUT_floorplan = synth/$(2).v
STAGE_INPUT_macros = floorplan.odb
STAGE_INPUT_taps = macros.odb
STAGE_INPUT_grid = taps.odb
STAGE_INPUT_pins = grid.odb
STAGE_INPUT_scan_swap = pins.odb
STAGE_INPUT_global_place = scan_swap.odb
STAGE_INPUT_scan_stitch = global_place.odb
STAGE_INPUT_place = scan_stitch.odb
STAGE_INPUT_cts = place.odb
STAGE_INPUT_global_route = cts.odb
STAGE_INPUT_route = global_route.odb
STAGE_INPUT_eco = route.odb
STAGE_INPUT_final = eco.odb
STAGE_EXTRA_scan_stitch = flow/scan.tcl
STAGE_EXTRA_place = flow/scan.tcl
STAGE_EXTRA_cts = flow/scan.tcl
STAGE_EXTRA_eco = flow/hold_mend.tcl

# a level's own script where it has one, else the shared one
stage_script = $(or $(wildcard flow/$(1)_$(2).tcl),flow/$(2).tcl)
FLOW_COMMON := flow/setup.tcl flow/scan_enable.tcl
LEVEL_INPUTS_acd_tile := $(wildcard $(LAYOUT_HOOKS)/acd_tile.tcl) flow/config/acd_tile.tcl constraints/acd_tile.func.sdc constraints/acd_tile.shift.sdc $(LIB_STAMPS)
TILE_VIEWS := $(BUILD)/acd_tile/views/acd_tile.lef $(foreach corner,SS TT FF,$(BUILD)/acd_tile/views/acd_tile_$(corner).lib)
LEVEL_INPUTS_acd_top := $(wildcard $(LAYOUT_HOOKS)/acd_top.tcl) flow/config/acd_top.tcl constraints/acd_top.func.sdc constraints/acd_top.shift.sdc $(LIB_STAMPS) $(TILE_VIEWS)

# $(1) level, $(2) design, $(3) stage
define layout_stage
$(BUILD)/$(2)/$(3).odb: $(BUILD)/$(2)/stamps/$(3).sum
	@mkdir -p $(BUILD)/$(2)/logs
	DESIGN=$(2) RESULTS=$(BUILD)/$(2) INPUT=$(BUILD)/$(2)/$(STAGE_INPUT_$(3)) OUTPUT=$$@.part \
	  $(LAYOUT) $(call stage_script,$(1),$(3)) > $(BUILD)/$(2)/logs/$(3).log 2>&1 \
	  || { tail -30 $(BUILD)/$(2)/logs/$(3).log; exit 1; }
	@mv $$@.part $$@

$(BUILD)/$(2)/stamps/$(3).sum: $(BUILD)/$(2)/$(STAGE_INPUT_$(3)) $(call stage_script,$(1),$(3)) $(STAGE_EXTRA_$(3)) \
	$(FLOW_COMMON) $(LEVEL_INPUTS_$(2)) FORCE
	$$(content_stamp)

$(1)-$(3): $(BUILD)/$(2)/$(3).odb
endef

$(foreach stage,$(STAGES),$(eval $(call layout_stage,tile,acd_tile,$(stage))))
$(foreach stage,$(STAGES),$(eval $(call layout_stage,top,acd_top,$(stage))))

# reports at placement, in each mode

# $(1) level, $(2) design, $(3) mode
define placement_report
$(BUILD)/$(2)/reports/place_$(3)_metrics.txt: $(BUILD)/$(2)/stamps/report_$(3).sum
	@mkdir -p $(BUILD)/$(2)/reports
	DESIGN=$(2) RESULTS=$(BUILD)/$(2) INPUT=$(BUILD)/$(2)/place.odb MODE=$(3) \
	  $(LAYOUT) flow/report_place.tcl > $(BUILD)/$(2)/logs/report_place_$(3).log 2>&1 \
	  || { tail -30 $(BUILD)/$(2)/logs/report_place_$(3).log; exit 1; }
	@echo "$(2) at placement, $(3) mode:"; cat $$@

$(BUILD)/$(2)/stamps/report_$(3).sum: $(BUILD)/$(2)/place.odb flow/report_place.tcl $(FLOW_COMMON) $(LEVEL_INPUTS_$(2)) FORCE
	$$(content_stamp)

$(1)-report: $(BUILD)/$(2)/reports/place_$(3)_metrics.txt
endef

$(foreach mode,func shift,$(eval $(call placement_report,tile,acd_tile,$(mode))))
$(foreach mode,func shift,$(eval $(call placement_report,top,acd_top,$(mode))))
tile-floorplan: tile-scan_swap
top-floorplan: top-scan_swap

tile-place: tile-report
top-place: top-report
place: tile-place top-place

# --- routed levels: GDS, reports in each mode, views

KLAYOUT ?= klayout
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
GDS_LEFS_acd_tile := $(KIT_LEFS)
GDS_LEFS_acd_top := $(KIT_LEFS) $(abspath $(BUILD)/acd_tile/views/acd_tile.lef)
GDS_FILES_acd_tile := $(KIT_GDS)
GDS_FILES_acd_top := $(KIT_GDS) $(abspath $(BUILD)/acd_tile/final/acd_tile.gds)

# The kit has no layout of the SRAM, which stays an empty cell, a black box to sign-off.
# $(1) design
define gds_rule
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final.odb flow/merge_gds.py
	$(KLAYOUT) -zz -rd design=$(1) -rd def_file=$(BUILD)/$(1)/final/$(1).def -rd out_file=$$@.part \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(GDS_LEFS_$(1))" \
	  -rd "gds_files=$(GDS_FILES_$(1))" -rd "empty_cells=fakeram_*" -r flow/merge_gds.py \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@mv $$@.part $$@
endef

$(eval $(call gds_rule,acd_tile))
$(eval $(call gds_rule,acd_top))

$(BUILD)/acd_top/final/acd_top.gds: $(BUILD)/acd_tile/final/acd_tile.gds $(BUILD)/acd_tile/views/acd_tile.lef

# One session a corner: the fast corner's hold first, then the slow corner's session,
# which writes the mode's metrics.
REPORT_SETUP_CORNER := ss
REPORT_HOLD_CORNERS := ff

# $(1) level, $(2) design, $(3) mode
define final_report
$(BUILD)/$(2)/reports/final_$(3)_metrics.txt: $(BUILD)/$(2)/stamps/final_report_$(3).sum
	@mkdir -p $(BUILD)/$(2)/reports
	@rm -f $$@ $(foreach corner,$(REPORT_HOLD_CORNERS),$(BUILD)/$(2)/reports/final_$(3)_$(corner)_metrics.txt)
	@set -e; for corner in $(REPORT_HOLD_CORNERS) $(REPORT_SETUP_CORNER); do \
	  DESIGN=$(2) RESULTS=$(BUILD)/$(2) INPUT=$(BUILD)/$(2)/final.odb MODE=$(3) CORNERS=$$$$corner \
	  SETUP_CORNER=$(REPORT_SETUP_CORNER) HOLD_CORNERS="$(REPORT_HOLD_CORNERS)" \
	    $(LAYOUT) flow/report_final.tcl > $(BUILD)/$(2)/logs/report_final_$(3)_$$$$corner.log 2>&1 \
	    || { tail -30 $(BUILD)/$(2)/logs/report_final_$(3)_$$$$corner.log; exit 1; }; \
	done
	@echo "$(2) routed, $(3) mode:"; cat $$@

$(BUILD)/$(2)/stamps/final_report_$(3).sum: $(BUILD)/$(2)/final.odb flow/report_final.tcl $(FLOW_COMMON) $(LEVEL_INPUTS_$(2)) FORCE
	$$(content_stamp)

$(1)-final-report: $(BUILD)/$(2)/reports/final_$(3)_metrics.txt
endef

$(foreach mode,func shift,$(eval $(call final_report,tile,acd_tile,$(mode))))
$(foreach mode,func shift,$(eval $(call final_report,top,acd_top,$(mode))))

# Views of a routed level, each in a session of its own: the abstract, and a timing model
# a corner from constraints without the outside drivers.
VIEW_CORNERS := SS TT FF
level_views = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

# $(1) design
define level_views_rules
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/stamps/views.sum
	@mkdir -p $$(@D)
	DESIGN=$(1) RESULTS=$(BUILD)/$(1) INPUT=$(BUILD)/$(1)/final.odb CORNERS=ss VIEW=lef \
	  $(LAYOUT) flow/abstract.tcl > $(BUILD)/$(1)/logs/views_lef.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/views_lef.log; exit 1; }

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/stamps/views.sum
	@mkdir -p $$(@D)
	DESIGN=$(1) RESULTS=$(BUILD)/$(1) INPUT=$(BUILD)/$(1)/final.odb CORNERS=$$$$(echo $$* | tr A-Z a-z) VIEW=lib \
	  $(LAYOUT) flow/abstract.tcl > $(BUILD)/$(1)/logs/views_$$*.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/views_$$*.log; exit 1; }

$(BUILD)/$(1)/stamps/views.sum: $(BUILD)/$(1)/final.odb flow/abstract.tcl $(FLOW_COMMON) $(LEVEL_INPUTS_$(1)) FORCE
	$$(content_stamp)
endef

$(eval $(call level_views_rules,acd_tile))
$(eval $(call level_views_rules,acd_top))

tile-views: $(TILE_VIEWS)

# --- pictures and the floorplan check

$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/picture.tcl flow/config/%.tcl
	DESIGN=$* RESULTS=$(BUILD)/$* STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl \
	  > $(BUILD)/$*/logs/picture.log 2>&1 || { tail -30 $(BUILD)/$*/logs/picture.log; exit 1; }

$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/picture.tcl flow/config/%.tcl
	DESIGN=$* RESULTS=$(BUILD)/$* STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl \
	  > $(BUILD)/$*/logs/picture_final.log 2>&1 || { tail -30 $(BUILD)/$*/logs/picture_final.log; exit 1; }

$(BUILD)/acd_top/final.png: $(BUILD)/acd_tile/views/acd_tile.lef

pictures: $(BUILD)/acd_tile/place.png $(BUILD)/acd_top/place.png

check-floorplan: $(BUILD)/acd_tile/place.odb $(BUILD)/acd_top/place.odb
	DESIGN=acd_tile RESULTS=$(BUILD)/acd_tile INPUT=$(BUILD)/acd_tile/place.odb $(LAYOUT) flow/check_floorplan.tcl
	DESIGN=acd_top RESULTS=$(BUILD)/acd_top INPUT=$(BUILD)/acd_top/place.odb $(LAYOUT) flow/check_floorplan.tcl

# --- routed levels and their hand-off

tile-route: $(BUILD)/acd_tile/final/acd_tile.gds tile-final-report $(BUILD)/acd_tile/final.png
top-route: $(BUILD)/acd_top/final/acd_top.gds top-final-report $(BUILD)/acd_top/final.png
route: tile-route top-route

# GDS, abstract, timing models, netlist, parasitics, constraints and scan chains of each level
HANDOFF := $(BUILD)/handoff

# $(1) design
define handoff_rules
$(HANDOFF)/$(1)/ready: $(BUILD)/$(1)/final/$(1).gds $(call level_views,$(1)) \
	$(BUILD)/$(1)/reports/final_func_metrics.txt $(BUILD)/$(1)/reports/final_shift_metrics.txt
	@rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).def $$(@D)/
	cp $(BUILD)/$(1)/final/$(1)_*.spef $(BUILD)/$(1)/final/$(1).*.sdc $$(@D)/
	cp $(call level_views,$(1)) $(BUILD)/$(1)/scan_chains.txt $$(@D)/
	@touch $$@
endef

$(eval $(call handoff_rules,acd_tile))
$(eval $(call handoff_rules,acd_top))

handoff: $(HANDOFF)/acd_tile/ready $(HANDOFF)/acd_top/ready

# Every level to GDS, then one whole sign-off a level, the tile first, and the own checks.
# The top's run needs about 36 GB at four cores, which is why the core count is held down.
# Every run goes ahead whatever the verdicts before it, and the target fails unless each
# level ends with SIGNOFF PASS and every check passes.
SIGNOFF_CORES ?= 4
SIGNOFF_LEVELS ?= acd_tile acd_top
SIGNOFF_CHECKS ?= checks
signoff: route handoff
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  log=$(BUILD)/signoff/$$level.log; mkdir -p $(BUILD)/signoff; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$$level 2>&1 | tee $$log; \
	  if tail -n 1 $$log | grep -q '^SIGNOFF PASS'; then echo "signoff $$level: pass"; \
	  else echo "signoff $$level: FAIL, $$(tail -n 1 $$log)"; status=1; fi; \
	done; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# --- sign-off's early checks on the placed layouts, and what CI runs

early: $(BUILD)/acd_tile/place.odb $(BUILD)/acd_top/place.odb
	signoff run signoff/acd_tile.toml --early $(BUILD)/acd_tile/place.def
	signoff run signoff/acd_top.toml --early $(BUILD)/acd_top/place.def

# The flow runs through detailed routing as far as it goes, and the routed levels are held
# to their checks. A miss fails unless signoff/pending lists its key.
ci-flow:
	-$(MAKE) -k route
	tclsh flow/check_flow.tcl $(BUILD) signoff/pending acd_tile acd_top

# Everything CI runs on a landing, ending with a count of passed and failed steps.
ci:
	THREADS=$(THREADS) tests/ci.sh
