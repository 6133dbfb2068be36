# Root clock gate check in Poppy: make check-gates
#
# Included by scripts/checks.mk, which names the netlists, their sources and the runs. Each
# netlist runs every run of the gate watch's bench from X, with the cells' Liberty models and
# no specify blocks.

GATE_DIR := $(CHECKS_DIR)/gates
GATE_SEED ?= 1
GATE_PERIOD_NS ?= 0.888
GATE_TIMEOUT_S ?= 900

# A run passes when Poppy exits 0 (it exits 1 on $error) and the log holds BENCH PASS, no BENCH
# FAIL and the watch's summary.
# $(1) name, $(2) netlist, $(3) sources, $(4) command that prints the plusargs of one run a line
define gate_run
	@mkdir -p $(GATE_DIR)/$(1)
	@[ -s $(2) ] || { echo "FAIL gates $(1): no netlist at $(2)"; exit 1; }
	@printf '%s\n' $(3) > $(GATE_DIR)/$(1)/files.f
	@$(4) > $(GATE_DIR)/$(1)/runs.txt && [ -s $(GATE_DIR)/$(1)/runs.txt ] \
	  || { echo "FAIL gates $(1): no runs"; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/+//g; s/ /,/g'); \
	  log=$(GATE_DIR)/$(1)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(GATE_TIMEOUT_S) $(POPPY) sim -f $(GATE_DIR)/$(1)/files.f --top fct_tb -nospecify \
	    --timescale 1ns/1ps --seed $(GATE_SEED) --threads $(CHECK_THREADS) --cache $(GATE_DIR)/$(1)/cache \
	    $$plusargs +gate_report +period_ns=$(GATE_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	     && grep -q '^gate watch: summary' $$log; then \
	    echo "PASS gates $(1) $$name ($$seconds s): $$(sed -n 's/^gate watch: summary: //p' $$log)"; \
	  else \
	    [ $$status -eq 124 ] && echo "FAIL gates $(1) $$name: time-out after $(GATE_TIMEOUT_S) s"; \
	    echo "FAIL gates $(1) $$name: exit $$status, see $$log"; \
	    grep '^ERROR\|^BENCH\|error:' $$log | head -n 12; \
	    failed=1; \
	  fi; \
	done < $(GATE_DIR)/$(1)/runs.txt; \
	exit $$failed
endef

.PHONY: check-gates gates-slice-synth gates-slice-final gates-top-synth gates-top-final gates-case-run
check-gates: gates-slice-synth gates-slice-final gates-top-synth gates-top-final

gates-slice-synth: $(GATE_CELL_MODELS)
	$(call gate_run,slice_synth,$(GATE_SLICE_SYNTH),$(call gate_sources,fct_slice,$(GATE_SLICE_SYNTH)),$(GATE_RUNS))
gates-slice-final: $(GATE_CELL_MODELS)
	$(call gate_run,slice_final,$(GATE_SLICE_FINAL),$(call gate_sources,fct_slice,$(GATE_SLICE_FINAL)),$(GATE_RUNS))
gates-top-synth: $(GATE_CELL_MODELS)
	$(call gate_run,top_synth,$(GATE_TOP_SYNTH),$(call gate_sources,fct_top,$(GATE_TOP_SYNTH)),$(GATE_RUNS))
gates-top-final: $(GATE_CELL_MODELS)
	$(call gate_run,top_final,$(GATE_TOP_FINAL),$(call gate_sources,fct_top,$(GATE_TOP_FINAL)),$(GATE_RUNS))

# One run of a bad input: GATE_CASE (name), GATE_CASE_LEVEL, GATE_CASE_NETLIST and GATE_CASE_RUN
# (plusargs) come from the case's rule.
gates-case-run: $(GATE_CELL_MODELS)
	$(call gate_run,$(GATE_CASE),$(GATE_CASE_NETLIST),$(call gate_sources,$(GATE_CASE_LEVEL),$(GATE_CASE_NETLIST)),echo '$(GATE_CASE_RUN)')
