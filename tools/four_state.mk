# Four-state reset check in Poppy: make check-four-state
#
# Included by scripts/checks.mk. The top and the slice run from X through reset, as RTL and as
# the netlists of the layout, with the kit cell models and no specify blocks.

FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_SEED ?= 1
FOUR_STATE_TIMEOUT_S ?= 1800

# $(1) RTL folder
four_state_rtl_in = $(1)/fct_pkg.sv $(filter-out $(1)/fct_pkg.sv,$(sort $(wildcard $(1)/*.sv))) \
  $(CHECK_SRAM_MODELS) $(sort $(wildcard $(PROJECT_DIR)/tb/cells/*.sv))
# the RTL that the checks name (CHECK_RTL_DIR), whose file names are those of rtl/
four_state_rtl = $(patsubst $(PROJECT_DIR)/rtl/%,$(CHECK_RTL_DIR)/%,$(call four_state_rtl_in,$(PROJECT_DIR)/rtl))
FOUR_STATE_NETLISTS = $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)

# $(1) run name, $(2) sources, $(3) harness module, $(4) extra options
define four_state_run
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(2) $(PROJECT_DIR)/tests/$(3).sv > $(FOUR_STATE_DIR)/$(1).f
	@timeout $(FOUR_STATE_TIMEOUT_S) $(POPPY) sim -f $(FOUR_STATE_DIR)/$(1).f --top $(3) $(4) \
	  --timescale 1ns/1ps --seed $(FOUR_STATE_SEED) --threads $(CHECK_THREADS) --cache $(FOUR_STATE_DIR)/cache \
	  > $(FOUR_STATE_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/$(1).log \
	   && ! grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_DIR)/$(1).log; then \
	  echo "PASS four-state $(1): $$(grep '^checked' $(FOUR_STATE_DIR)/$(1).log)"; \
	else \
	  echo "FAIL four-state $(1): exit $$status, see $(FOUR_STATE_DIR)/$(1).log"; \
	  grep '^FAIL\|^FOUR-STATE\|^checked\|rror' $(FOUR_STATE_DIR)/$(1).log | head -n 25; \
	  exit 1; \
	fi
endef

.PHONY: check-four-state four-state-top-rtl four-state-slice-rtl four-state-top-netlist four-state-slice-netlist \
  check-four-state-case
check-four-state: four-state-top-rtl four-state-slice-rtl four-state-top-netlist four-state-slice-netlist

four-state-top-rtl:
	$(call four_state_run,top_rtl,$(four_state_rtl),four_state_tb,)
four-state-slice-rtl:
	$(call four_state_run,slice_rtl,$(four_state_rtl),four_state_slice_tb,)
four-state-top-netlist: $(CHECK_VIEWS) $(CHECK_CELL_MODELS)
	$(call four_state_run,top_netlist,$(FOUR_STATE_NETLISTS),four_state_tb,-nospecify)
four-state-slice-netlist: $(CHECK_VIEWS) $(CHECK_CELL_MODELS)
	$(call four_state_run,slice_netlist,$(FOUR_STATE_NETLISTS),four_state_slice_tb,-nospecify)

# The bad input takes the reset away from the ingress credit counters, in a copy of the RTL, so
# desc0_tready to desc3_tready must stay unknown after reset and fail the check.
FOUR_STATE_CASE_RTL := $(FOUR_STATE_DIR)/case_rtl
check-four-state-case:
	@rm -rf $(FOUR_STATE_CASE_RTL); mkdir -p $(FOUR_STATE_CASE_RTL)
	@cp $(CHECK_RTL_DIR)/*.sv $(FOUR_STATE_CASE_RTL)/
	@sed -f $(PROJECT_DIR)/tests/cases/four_state_credits_unreset.sed $(CHECK_RTL_DIR)/fct_top_ingress.sv \
	  > $(FOUR_STATE_CASE_RTL)/fct_top_ingress.sv
	@! cmp -s $(CHECK_RTL_DIR)/fct_top_ingress.sv $(FOUR_STATE_CASE_RTL)/fct_top_ingress.sv \
	  || { echo "four_state_credits_unreset: the edit matched nothing in rtl/fct_top_ingress.sv"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) four-state-case-run \
	    > $(FOUR_STATE_DIR)/case.out 2>&1; then \
	  cat $(FOUR_STATE_DIR)/case.out; echo "four_state_credits_unreset: the four-state check passed a bad input"; exit 1; \
	elif grep -q '^FAIL desc[0-3]_tready unknown' $(FOUR_STATE_DIR)/case.out; then \
	  grep -m 4 '^FAIL' $(FOUR_STATE_DIR)/case.out; echo "four_state_credits_unreset: failed as planned"; \
	else \
	  cat $(FOUR_STATE_DIR)/case.out; echo "four_state_credits_unreset: failed for another reason"; exit 1; \
	fi

.PHONY: four-state-case-run
four-state-case-run:
	$(call four_state_run,case_top_rtl,$(call four_state_rtl_in,$(FOUR_STATE_CASE_RTL)),four_state_tb,)
