# Testbench runs in Poppy, four-state: make bench-poppy

POPPY ?= poppy
POPPY_SEED ?= 1
POPPY_THREADS ?= 4
POPPY_DIR := build/bench/poppy
POPPY_RUNS ?= workload latency short backpressure resets apb overflow duplicates idle init meetings \
  reset_window
POPPY_PERIOD_NS ?= 0.888
POPPY_FILES := rtl/fct_pkg.sv \
  $(filter-out rtl/fct_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard macros/*.sv)) \
  $(sort $(wildcard tb/cells/*.sv)) \
  tb/fct_ref_pkg.sv tb/fct_stimulus_pkg.sv tb/fct_tb.sv

$(POPPY_DIR)/files.f: $(POPPY_FILES)
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(POPPY_FILES) > $@

# poppy exits 1 on $error; the last line must still be BENCH PASS
bench-poppy: $(POPPY_DIR)/files.f
	@failed=0; \
	for run in $(POPPY_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(POPPY_DIR)/files.f --top fct_tb --seed $(POPPY_SEED) \
	    --timescale 1ns/1ps --threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache \
	    +test=$$run +period_ns=$(POPPY_PERIOD_NS) > $(POPPY_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(POPPY_DIR)/$$run.log && \
	     ! grep -q 'BENCH FAIL' $(POPPY_DIR)/$$run.log; then \
	    printf '%-14s pass  %6.1f s\n' $$run $$seconds; \
	  else \
	    printf '%-14s FAIL  %6.1f s  %s\n' $$run $$seconds $(POPPY_DIR)/$$run.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: bench-poppy

# the name the rest of the project uses
.PHONY: bench-four-state
bench-four-state: bench-poppy
