# Testbench runs in Verilator: make bench

BENCH_DIR := build/bench
BENCH_RUNS := workload latency short backpressure resets apb overflow duplicates idle init meetings \
  reset_window
BENCH_PERIOD_NS ?= 0.941
BENCH_RTL := rtl/fct_pkg.sv \
  $(filter-out rtl/fct_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard macros/*.sv)) \
  $(sort $(wildcard tb/cells/*.sv))
BENCH_TB := tb/fct_ref_pkg.sv tb/fct_stimulus_pkg.sv tb/fct_tb.sv

$(BENCH_DIR)/obj/Vfct_tb: $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fct_tb -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# every run must end in BENCH PASS
bench: $(BENCH_DIR)/obj/Vfct_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/Vfct_tb +verilator+quiet +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	    printf '%-14s pass  %5.1f s\n' $$run $$seconds; \
	  else \
	    printf '%-14s FAIL  %5.1f s  %s\n' $$run $$seconds $(BENCH_DIR)/$$run.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: bench
