# Switching activity of the workload's two power windows, from the flat netlist in Poppy
#
# Included by scripts/checks.mk. A first run of the testbench's workload on the netlist gives the
# window figures, and one run for each window then writes its SAIF from the window's start, ended
# by tests/power_window_tb.sv at the window's end. --activity-from counts ticks of the finest
# time precision, which is the testbench's 1 ps.

ACTIVITY_DIR := $(CHECKS_DIR)/activity
ACTIVITY_SEED ?= 1
ACTIVITY_TIMEOUT_S ?= 3600
ACTIVITY_PERIOD_NS ?= 0.888
ACTIVITY_SCOPE := power_window_tb.bench.dut
ACTIVITY_TB_DIR ?= $(CHECK_TB_DIR)
ACTIVITY_BENCH := $(CHECK_RTL_DIR)/fct_pkg.sv $(ACTIVITY_TB_DIR)/fct_ref_pkg.sv $(ACTIVITY_TB_DIR)/fct_stimulus_pkg.sv \
  $(ACTIVITY_TB_DIR)/fct_tb.sv $(PROJECT_DIR)/tests/power_window_tb.sv

ACTIVITY_POPPY = timeout $(ACTIVITY_TIMEOUT_S) $(POPPY) sim -f $(ACTIVITY_DIR)/files.f --top power_window_tb -nospecify \
  --timescale 1ns/1ps --seed $(ACTIVITY_SEED) --threads $(CHECK_THREADS) --cache $(ACTIVITY_DIR)/cache \
  +test=workload +period_ns=$(ACTIVITY_PERIOD_NS)

$(ACTIVITY_DIR)/files.f: $(CHECK_VIEWS) $(CHECK_CELL_MODELS) $(ACTIVITY_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) \
	  $(ACTIVITY_BENCH) > $@

# The whole workload run; its verdict is reported, and its window figures are kept.
$(ACTIVITY_DIR)/bench.log: $(ACTIVITY_DIR)/files.f
	@echo "workload on the $(check_stage) netlist"
	@$(ACTIVITY_POPPY) > $@.new 2>&1; echo "exit $$?" >> $@.new; mv $@.new $@
	@grep '^FIGURE\|^BENCH\|^exit' $@

$(ACTIVITY_DIR)/windows.txt: $(ACTIVITY_DIR)/bench.log
	@for name in workload_start_ns workload_end_ns idle_start_ns idle_end_ns; do \
	  value=$$(awk -v name=$$name '$$1 == "FIGURE" && $$2 == name { print $$3 }' $<); \
	  [ -n "$$value" ] || { echo "FAIL activity: no FIGURE $$name in $<"; exit 1; }; \
	  echo "$$name $$value"; \
	done > $@.new && mv $@.new $@

# $(1) window (workload or idle)
define activity_window
$(ACTIVITY_DIR)/$(1).saif: $(ACTIVITY_DIR)/windows.txt
	@from=$$$$(awk '$$$$1 == "$(1)_start_ns" { print $$$$2 }' $$<); \
	to=$$$$(awk '$$$$1 == "$(1)_end_ns" { print $$$$2 }' $$<); \
	echo "$(1) window from $$$$from to $$$$to ns"; \
	rm -f $$@; \
	$(ACTIVITY_POPPY) --activity $$@.new --activity-scope $(ACTIVITY_SCOPE) \
	  --activity-from $$$$(awk -v ns=$$$$from 'BEGIN { printf "%d", ns * 1000 + 0.5 }') \
	  +window_to_ns=$$$$to > $(ACTIVITY_DIR)/window_$(1).log 2>&1 \
	  && grep -q '^WINDOW END' $(ACTIVITY_DIR)/window_$(1).log && [ -s $$@.new ] \
	  || { echo "FAIL activity: the $(1) window did not run to its end, see $(ACTIVITY_DIR)/window_$(1).log"; exit 1; }; \
	mv $$@.new $$@
endef
$(eval $(call activity_window,workload))
$(eval $(call activity_window,idle))

ACTIVITY_SAIF := $(ACTIVITY_DIR)/workload.saif $(ACTIVITY_DIR)/idle.saif
ACTIVITY_SAIF_SCOPE := power_window_tb/bench/dut

.PHONY: activity
activity: $(ACTIVITY_SAIF)
