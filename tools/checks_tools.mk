# Tool commands of the project's own checks (checks/checks.mk)

CHECK_THREADS ?= 4
POPPY ?= poppy

# one layout script a run, in OpenROAD's commands
CHECK_LAYOUT = $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS)

# Four-state simulation from X. $(1) top module, $(2) options and files, $(3) log.
# Netlists run without their cells' timing, so the flops' own delay orders the edges.
check_simulate = $(POPPY) sim --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) --top $(1) $(2) > $(3) 2>&1
check_simulate_netlist = $(call check_simulate,$(1),-nospecify $(2),$(3))

# Equivalence of a netlist with the RTL, at the slow corner's libraries
EQUIV_LIBS = $(sort $(wildcard $(BUILD)/lib/ss/asap7sc7p5t_*.lib)) $(BUILD)/lib/ss/fakeram_256x128.lib
EQUIV_LIB_LIST = $(subst $(check_space),$(check_comma)$(check_space),$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))
EQUIV_BUDGET_S ?= 3600
check_comma := ,
check_empty :=
check_space := $(check_empty) $(check_empty)

# $(1) level, $(2) run name, $(3) netlist, $(4) black boxes, $(5) block pins to tie low, $(6) folder.
# The checker refuses a path through a symbolic link and inputs in its working folder, so
# it runs in the real folder with its inputs one below. The scan outputs leave both sides,
# and scan_en is held low, so the comparison is of the functional mode. The reference's
# x (unique case items) may take any value, as synthesis was free to choose it.
define check_equivalence
	@set -e; folder=$$(mkdir -p $(6) && readlink -f $(6)); rm -rf $$folder/in; mkdir -p $$folder/in; \
	$(GATESYN) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
	  --remove-port scan_out --findings $$folder/in/findings.txt -o $$folder/in/ref.v $(RTL_FILES) \
	  > $$folder/ref.log 2>&1 || { tail -20 $$folder/ref.log; exit 1; }; \
	python3 checks/remove_ports.py $(3) $$folder/in/net.v --module $(1) --port scan_out $(foreach pin,$(5),--tie $(pin)); \
	cp -r $(call synth_dir,$(1))/stages $$folder/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(CHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: check.log"; } > $$folder/job.yaml; \
	start=$$(date +%s); code=0; \
	( cd $$folder && $(EQUIVALENCE) job.yaml > run.log 2>&1 ) || code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -o 'Verdict: [A-Z-]*' $$folder/run.log | tail -1); \
	if [ $$code -eq 0 ]; then result=pass; else result=FAIL; fi; \
	printf 'equiv %-9s %-6s %-5s exit %d, %s, %d s (%s)\n' $(1) $(2) $$result $$code "$$verdict" $$seconds $(3) \
	  | tee $$folder/result.txt; \
	[ $$code -eq 0 ]
endef
