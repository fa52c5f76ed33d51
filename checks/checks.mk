# The project's own checks of both levels, beside sign-off

include tools/checks_tools.mk

CHECKS_DIR := $(BUILD)/checks
CHECK_LEVELS := acd_tile acd_top
CHECK_CORNERS := ss ff
TILE_INSTANCES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
BLOCK_acd_top := acd_tile
COPIES_acd_tile := 8

# Targets from the specification. The plan gives no figure for clock skew, so core_clk is
# held to the bound that the tree is built to.
UTILIZATION_PCT_acd_tile := 62
CHANNEL_UM := 12
CLOCK_SKEW_PS := 30

# A level's last layout: the routed one once the flow has written it, else the placed one
final_odb = $(BUILD)/$(1)/final.odb
final_netlist = $(BUILD)/$(1)/final/$(1).v
final_spef = $(BUILD)/$(1)/final/$(1)_$(2).spef
last_odb = $(or $(wildcard $(call final_odb,$(1))),$(BUILD)/$(1)/place.odb)
synth_dir = $(BUILD)/$(1)/synth

KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL := $(PLATFORM_DIR)/verilog/fakeram_256x128.v
CELL_MODELS := $(CHECKS_DIR)/models/cells.v

.PHONY: checks scan-sim xprop vt-mix clock-report flat-timing utilization equiv

checks: scan-sim xprop vt-mix clock-report utilization equiv flat-timing

# --- netlists and models

# The last netlist of a level, from the final netlist or else from the placed database.
# Its source is kept beside it for the reports.
$(CHECKS_DIR)/%/last.v: FORCE
	@mkdir -p $(@D)
	@set -e; final=$(call final_netlist,$*); placed=$(BUILD)/$*/place.odb; \
	if [ -f $$final ]; then cp $$final $@.part; echo $$final > $(@D)/last.source; \
	elif [ -f $$placed ]; then \
	  INPUT=$$placed OUTPUT=$@.part $(CHECK_LAYOUT) checks/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/netlist.log; exit 1; }; \
	  echo $$placed > $(@D)/last.source; \
	else echo "$*: no netlist, since neither $$final nor $$placed exists"; exit 1; fi; \
	if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(KIT_MODELS)/empty.v \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef -o $@

# --- scan shift through every chain of the last netlist

# $(1) level
define scan_sim
scan-sim-$(1): $(CELL_MODELS) $(CHECKS_DIR)/$(1)/last.v $(if $(BLOCK_$(1)),$(CHECKS_DIR)/$(BLOCK_$(1))/last.v)
	@mkdir -p $(CHECKS_DIR)/scan-sim/$(1)
	@set -e; code=0; log=$(CHECKS_DIR)/scan-sim/$(1)/links.log; \
	INPUT=$(call last_odb,$(1)) CHAINS=$(BUILD)/$(1)/scan_chains.txt $(CHECK_LAYOUT) checks/scan_links.tcl > $$$$log 2>&1 || code=$$$$?; \
	grep -e '^FAIL' -e '^scan links' $$$$log | head -20; \
	grep -q '^scan links' $$$$log || tail -10 $$$$log; \
	if [ $$$$code -ne 0 ] || ! grep -q '^scan links: .* 0 wrong' $$$$log; then echo "scan-sim $(1) FAIL: scan links"; exit 1; fi
	@python3 checks/scan_chains.py $(BUILD)/$(1)/scan_chains.txt \
	  $(if $(BLOCK_$(1)),--block $(BUILD)/$(BLOCK_$(1))/scan_chains.txt) \
	  -o $(CHECKS_DIR)/scan-sim/$(1)/chains.svh > $(CHECKS_DIR)/scan-sim/$(1)/chains.txt
	@set -e; start=$$$$(date +%s); code=0; log=$(CHECKS_DIR)/scan-sim/$(1)/sim.log; \
	$$(call check_simulate_netlist,scan_shift_tb,+incdir+$(CHECKS_DIR)/scan-sim/$(1) +define+DESIGN=$(1) \
	  -v $(CELL_MODELS) $(SRAM_MODEL) $(if $(BLOCK_$(1)),$(CHECKS_DIR)/$(BLOCK_$(1))/last.v) \
	  $(CHECKS_DIR)/$(1)/last.v checks/scan_shift_tb.sv +four_state,$$$$log) || code=$$$$?; \
	grep -e '^chain ' -e '^SCAN' $$$$log || true; \
	if [ $$$$code -eq 0 ] && grep -q '^SCAN PASS' $$$$log; then result=pass; else result=FAIL; fi; \
	grep -q -e '^SCAN' $$$$log || tail -10 $$$$log; \
	echo "scan-sim $(1) $$$$result, $$$$(( $$$$(date +%s) - start )) s, $$$$(cat $(CHECKS_DIR)/$(1)/last.source)"; \
	[ $$$$result = pass ]
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_sim,$(level))))
scan-sim: $(addprefix scan-sim-,$(CHECK_LEVELS))

# --- four-state run from X: control outputs known after reset, on the RTL and the synthesized netlist

XPROP_TB_acd_tile := xprop_tile_tb
XPROP_TB_acd_top := xprop_top_tb

# $(1) level, $(2) run (rtl or synth), $(3) files, $(4) netlist option
define xprop
xprop-$(1)-$(2): $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/xprop/$(1)
	@set -e; start=$$$$(date +%s); code=0; log=$(CHECKS_DIR)/xprop/$(1)/$(2).log; \
	$$(call $(4),$(XPROP_TB_$(1)),+incdir+checks -v $(CELL_MODELS) $(SRAM_MODEL) $(3) \
	  checks/$(XPROP_TB_$(1)).sv,$$$$log) || code=$$$$?; \
	grep -e ' is [xz]' -e ': [1-9][0-9]* unknown' $$$$log || true; \
	if [ $$$$code -eq 0 ] && grep -q '^XPROP PASS' $$$$log; then result=pass; else result=FAIL; fi; \
	grep -q -e '^XPROP' $$$$log || tail -10 $$$$log; \
	echo "xprop $(1) $(2) $$$$result, $$$$(( $$$$(date +%s) - start )) s"; \
	[ $$$$result = pass ]
endef

SYNTH_NETLISTS_acd_tile := $$(call synth_dir,acd_tile)/acd_tile.v
SYNTH_NETLISTS_acd_top := $$(call synth_dir,acd_tile)/acd_tile.v $$(call synth_dir,acd_top)/acd_top.v
$(foreach level,$(CHECK_LEVELS),$(eval $(call xprop,$(level),rtl,$$(RTL_FILES),check_simulate)))
$(foreach level,$(CHECK_LEVELS),$(eval $(call xprop,$(level),synth,$(SYNTH_NETLISTS_$(level)),check_simulate_netlist)))
xprop: $(foreach level,$(CHECK_LEVELS),xprop-$(level)-rtl xprop-$(level)-synth)

# --- Vt mix of every level's last database

vt-mix:
	@mkdir -p $(CHECKS_DIR)/vt-mix
	@set -e; $(foreach level,$(CHECK_LEVELS),\
	  [ -f $(call last_odb,$(level)) ] || { echo "vt-mix: $(call last_odb,$(level)) does not exist"; exit 1; }; \
	  INPUT=$(call last_odb,$(level)) OUTPUT=$(CHECKS_DIR)/vt-mix/$(level).tsv $(CHECK_LAYOUT) checks/vt_mix.tcl \
	    > $(CHECKS_DIR)/vt-mix/$(level).log 2>&1 || { tail -20 $(CHECKS_DIR)/vt-mix/$(level).log; exit 1; };) \
	python3 checks/vt_mix.py $(foreach level,$(CHECK_LEVELS),--level $(level) $(CHECKS_DIR)/vt-mix/$(level).tsv \
	  --source $(level)=$(call last_odb,$(level))) \
	  $(foreach level,$(CHECK_LEVELS),$(foreach block,$(BLOCK_$(level)),--block $(level) $(block) $(COPIES_$(block)))) \
	  > $(CHECKS_DIR)/vt-mix/report.txt || code=$$?; \
	cat $(CHECKS_DIR)/vt-mix/report.txt; exit $${code:-0}

# --- clock insertion delay and skew, each level and corner in a session of its own

clock-report:
	@mkdir -p $(CHECKS_DIR)/clock-report
	@set -e; $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),\
	  database=$(call last_odb,$(level)); \
	  [ -f $$database ] || { echo "clock-report: $$database does not exist"; exit 1; }; \
	  tree=$(if $(wildcard $(call final_odb,$(level))),built,none); \
	  DESIGN=$(level) RESULTS=$(CHECKS_DIR)/clock-report INPUT=$$database CORNERS=$(corner) CLOCK_TREE=$$tree \
	  SPEF=$(wildcard $(call final_spef,$(level),$(corner))) OUTPUT=$(CHECKS_DIR)/clock-report/$(level)_$(corner).txt \
	    $(CHECK_LAYOUT) checks/clock_report.tcl > $(CHECKS_DIR)/clock-report/$(level)_$(corner).log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/clock-report/$(level)_$(corner).log; exit 1; }; \
	  echo "$(level) $(corner): $$database, clock tree $$tree";))
	@python3 checks/clock_summary.py --skew_ps $(CLOCK_SKEW_PS) \
	  $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),--level $(level) $(CHECKS_DIR)/clock-report/$(level)_$(corner).txt)) \
	  > $(CHECKS_DIR)/clock-report/report.txt || code=$$?; \
	cat $(CHECKS_DIR)/clock-report/report.txt; exit $${code:-0}

# --- flat timing of the top with the tiles' own netlists and parasitics

FLAT_INPUTS := $(call final_netlist,acd_tile) $(call final_netlist,acd_top) \
	$(foreach corner,$(CHECK_CORNERS),$(call final_spef,acd_tile,$(corner)) $(call final_spef,acd_top,$(corner)))

flat-timing:
	@missing="$(filter-out $(wildcard $(FLAT_INPUTS)),$(FLAT_INPUTS))"; \
	if [ -n "$$missing" ]; then \
	  echo "flat-timing: FAIL, it needs the routed netlists and parasitics of both levels, and these are missing:"; \
	  for file in $$missing; do echo "  $$file"; done; exit 1; fi
	@mkdir -p $(CHECKS_DIR)/flat-timing
	@set -e; failed=0; for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	  start=$$(date +%s); rm -f $(CHECKS_DIR)/flat-timing/$${mode}_$$corner.txt; \
	  CORNER=$$corner SLOW_CORNER=$(firstword $(CHECK_CORNERS)) MODE=$$mode RESULTS=$(CHECKS_DIR)/flat-timing \
	  BLOCK_NETLIST=$(call final_netlist,acd_tile) TOP_NETLIST=$(call final_netlist,acd_top) \
	  TOP_SPEF=$(BUILD)/acd_top/final/acd_top_$$corner.spef BLOCK_SPEF=$(BUILD)/acd_tile/final/acd_tile_$$corner.spef \
	  BLOCK_INSTANCES="$(TILE_INSTANCES)" \
	    $(CHECK_LAYOUT) checks/flat_timing.tcl > $(CHECKS_DIR)/flat-timing/$${mode}_$$corner.log 2>&1 || failed=1; \
	  if [ ! -s $(CHECKS_DIR)/flat-timing/$${mode}_$$corner.txt ]; then tail -20 $(CHECKS_DIR)/flat-timing/$${mode}_$$corner.log; failed=1; \
	  else cat $(CHECKS_DIR)/flat-timing/$${mode}_$$corner.txt; grep '^Found' $(CHECKS_DIR)/flat-timing/$${mode}_$${corner}_annotation.rpt || true; fi; \
	  echo "flat-timing $$mode $$corner: $$(( $$(date +%s) - start )) s"; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "flat-timing: pass"; else echo "flat-timing: FAIL"; exit 1; fi

# --- utilization and channels between tiles

utilization:
	@mkdir -p $(CHECKS_DIR)/utilization
	@set -e; failed=0; $(foreach level,$(CHECK_LEVELS),\
	  database=$(call last_odb,$(level)); \
	  [ -f $$database ] || { echo "utilization: $$database does not exist"; exit 1; }; \
	  echo "$(level) from $$database"; \
	  DESIGN=$(level) INPUT=$$database TARGET_PCT=$(UTILIZATION_PCT_$(level)) CHANNEL_UM=$(CHANNEL_UM) \
	    $(CHECK_LAYOUT) checks/utilization.tcl > $(CHECKS_DIR)/utilization/$(level).log 2>&1 || failed=1; \
	  grep -e '^acd_' -e '^pass' -e '^FAIL' $(CHECKS_DIR)/utilization/$(level).log \
	    || { tail -20 $(CHECKS_DIR)/utilization/$(level).log; failed=1; };) \
	if [ $$failed -eq 0 ]; then echo "utilization: pass"; else echo "utilization: FAIL"; exit 1; fi

# --- equivalence of the synthesized and the last netlist with the RTL, the tiles black boxes at the top

TIE_acd_top := acd_tile.scan_in

# $(1) level
define equiv
equiv-$(1)-synth:
	$$(call check_equivalence,$(1),synth,$$(call synth_dir,$(1))/$(1).v,$$(BLACKBOXES_$(1)),$(TIE_$(1)),$(CHECKS_DIR)/equiv/$(1)/synth)

equiv-$(1)-last: $(CHECKS_DIR)/$(1)/last.v
	$$(call check_equivalence,$(1),last,$(CHECKS_DIR)/$(1)/last.v,$$(BLACKBOXES_$(1)),$(TIE_$(1)),$(CHECKS_DIR)/equiv/$(1)/last)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call equiv,$(level))))
equiv: $(foreach level,$(CHECK_LEVELS),equiv-$(level)-synth equiv-$(level)-last)
