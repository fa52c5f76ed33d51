# Top-level testbench in Verilator, run the way sign-off runs it

ifndef BENCH_TB

BENCH_DIR ?= build/bench
BENCH_RTL ?= rtl/acd_pkg.sv $(filter-out rtl/acd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := model/acd_model_pkg.sv tb/acd_tb_pkg.sv tb/acd_tb.sv
BENCH_RUNS ?= tb/runs.txt
BENCH_PERIOD ?= 0.870
BENCH_JOBS ?= 4

BENCH_BIN := $(BENCH_DIR)/obj/Vacd_tb

# kit cells and the SRAM macro
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BENCH_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SRAM := $(BENCH_DIR)/models/fakeram_256x128.v

.PHONY: bench bench-build bench-extra bench-models

bench-build: $(BENCH_BIN)

bench-models: $(BENCH_SRAM)

# The kit's SRAM model ORs each write into the old word, so the copy writes it.
$(BENCH_SRAM): $(PLATFORM_DIR)/verilog/fakeram_256x128.v
	@mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_SRAM)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module acd_tb --Mdir $(BENCH_DIR)/obj --build-jobs $(BENCH_JOBS) -o Vacd_tb \
	  $(BENCH_RTL) $(BENCH_SRAM) -v $(BENCH_CELLS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Every line of the run list is one run. A run passes when its last line, past
# the simulator's own closing lines, is BENCH PASS and nothing reports an error.
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf '%-40s %-5s %6.2f s  %s\n' "$$name" $$result $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(BENCH_RUNS); \
	exit $$failed

# Runs kept outside the sign-off bench, to hold its time down: mixed job lengths of
# 16 beats and more.
bench-extra: $(BENCH_BIN)
	@$(MAKE) --no-print-directory bench BENCH_RUNS=tb/runs_extra.txt

endif
