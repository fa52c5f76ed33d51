# Poppy: every testbench run in four states

include tb/bench.mk

POPPY_DIR ?= build/bench_poppy
POPPY_SEED ?= 1
POPPY_THREADS ?= 4

.PHONY: sim-four-state

$(POPPY_DIR)/files.f: $(BENCH_RTL) $(BENCH_TB) $(BENCH_SRAM)
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_RTL) $(BENCH_SRAM) "-v $(BENCH_CELLS)" $(BENCH_TB) > $@

# A run passes when Poppy exits 0 and the testbench's last line is BENCH PASS.
sim-four-state: $(POPPY_DIR)/files.f
	@mkdir -p $(POPPY_DIR)/logs
	@failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(POPPY_DIR)/logs/$$name.log; \
	  poppy sim -f $(POPPY_DIR)/files.f --top acd_tb --seed $(POPPY_SEED) --timescale 1ns/1ps \
	    --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
	    $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^FIGURE ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf '%-40s %s\n' "$$name" $$result; \
	done < $(BENCH_RUNS); \
	exit $$failed
