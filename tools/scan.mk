# Scan shift simulation of the flat netlist in Poppy: make check-scan
#
# Included by scripts/checks.mk, which names the netlists, cell models and chain lists.

POPPY ?= poppy
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_SEED ?= 1
SCAN_TIMEOUT_S ?= 3600

# Chain lengths from the lists that the layout writes: the slice's chains 0 and 1 serve
# scan_in[2k] and scan_in[2k+1] of every copy k, and the top's own chains are 8 and 9.
scan_length = $$(awk -v chain=$(2) '$$1 == chain' $(1) | wc -l)

$(SCAN_DIR)/files.f: $(CHECK_VIEWS) $(CHECK_CELL_MODELS) $(PROJECT_DIR)/tests/scan_shift_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) \
	  $(PROJECT_DIR)/tests/scan_shift_tb.sv > $@

# $(1) log, $(2) slice chain list, $(3) top chain list
define scan_run
	@for list in $(2) $(3); do [ -s $$list ] || { echo "FAIL scan: no chain list at $$list"; exit 1; }; done; \
	lengths=""; \
	for slice in 0 1 2 3; do \
	  lengths="$$lengths +length$$((2 * slice))=$(call scan_length,$(2),0) +length$$((2 * slice + 1))=$(call scan_length,$(2),1)"; \
	done; \
	lengths="$$lengths +length8=$(call scan_length,$(3),8) +length9=$(call scan_length,$(3),9)"; \
	echo "scan shift ($(check_stage)):$$lengths"; \
	timeout $(SCAN_TIMEOUT_S) $(POPPY) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb -nospecify \
	  --timescale 1ns/1ps --seed $(SCAN_SEED) --threads $(CHECK_THREADS) --cache $(SCAN_DIR)/cache \
	  $$lengths > $(1) 2>&1; \
	status=$$?; \
	grep '^PASS chain\|^FAIL chain\|^SCAN' $(1); \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1) && ! grep -q '^SCAN FAIL' $(1) \
	  || { [ $$status -eq 124 ] && echo "FAIL scan: time-out after $(SCAN_TIMEOUT_S) s"; \
	       grep -q '^SCAN' $(1) || { echo "FAIL scan: no verdict, see $(1)"; tail -n 5 $(1); }; exit 1; }
endef

.PHONY: check-scan check-scan-case
check-scan: $(SCAN_DIR)/files.f $(SLICE_CHAINS) $(TOP_CHAINS)
	$(call scan_run,$(SCAN_DIR)/shift.log,$(SLICE_CHAINS),$(TOP_CHAINS))

# The bad input drops the last flop from the slice's list for chain 1, so the check must find
# chains 1, 3, 5 and 7 one flop longer than listed, and fail on those alone.
check-scan-case: $(SCAN_DIR)/files.f $(SLICE_CHAINS) $(TOP_CHAINS)
	@$(PYTHON) $(PROJECT_DIR)/tests/cases/scan_short_chain.py $(SLICE_CHAINS) 1 > $(SCAN_DIR)/short_chain.txt
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-case-run > $(SCAN_DIR)/case.out 2>&1; then \
	  cat $(SCAN_DIR)/case.out; echo "scan_short_chain: the scan check passed a bad input"; exit 1; \
	fi; \
	grep '^FAIL chain' $(SCAN_DIR)/case.out; \
	if [ "$$(grep -c '^FAIL chain [1357]:' $(SCAN_DIR)/case.out)" = 4 ] && \
	   [ "$$(grep -c '^FAIL chain' $(SCAN_DIR)/case.out)" = 4 ]; then \
	  echo "scan_short_chain: failed as planned"; \
	else \
	  echo "scan_short_chain: failed for another reason"; cat $(SCAN_DIR)/case.out; exit 1; \
	fi

.PHONY: scan-case-run
scan-case-run: $(SCAN_DIR)/files.f
	$(call scan_run,$(SCAN_DIR)/case.log,$(SCAN_DIR)/short_chain.txt,$(TOP_CHAINS))
