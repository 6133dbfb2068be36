# criccieth-fct

BUILD ?= build
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := help

# the synthesized netlists, named as synthesis writes them
slice_NETLIST := $(BUILD)/fct_slice/synth/fct_slice.v
top_NETLIST := $(BUILD)/fct_top/synth/fct_top.v

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tools/sim.mk
include model/model.mk
-include scripts/checks.mk

.PHONY: help
help:
	@echo "make bench            testbench runs in Verilator"
	@echo "make bench-four-state  the same runs in the four-state simulator"
	@echo "make model            Murphi models of the slot protocol (outside CI)"
	@echo "make synth-fct_slice  synthesis of one level (also synth-fct_top)"
	@echo "make slice-place      slice through placement (also top-place)"
	@echo "make ci               the landing checks"
	@echo "make handoff          the hand-off views of both levels into build/handoff"
	@echo "make checks           the project's own checks on the routed levels"
	@echo "make signoff          every level from a clean checkout to GDS, sign-off, then the checks"

# Landing checks
#
# The testbench, coverage and mutants on the RTL of both levels, the slice's
# flow through global placement with its own checks, equivalence of the placed
# slice netlist, the early sign-off of both levels and the floorplan check.
CI_DIR := $(BUILD)/ci
CI_SLICE_PLACED := $(BUILD)/fct_slice/place.def
CI_SLICE_NETLIST := $(BUILD)/fct_slice/place.v

.PHONY: ci ci-function ci-flow ci-equivalence ci-early ci-floorplan
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in ci-function ci-flow ci-equivalence ci-early ci-floorplan; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "$$step: pass"; \
	  else failed=$$((failed + 1)); echo "$$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(SIGNOFF) run signoff/fct_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_DIR)/fct_top.function
	$(SIGNOFF) run signoff/fct_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_DIR)/fct_slice.function

ci-flow: slice-place
	$(MAKE) --no-print-directory slice-flow-checks check-flow-cases

ci-equivalence: slice-flow-checks
	$(MAKE) --no-print-directory equivalence-fct_slice EQ_NETLIST_fct_slice=$(CI_SLICE_NETLIST)

ci-early: slice-place $(top_NETLIST)
	$(SIGNOFF) run signoff/fct_slice.toml --early $(CI_SLICE_PLACED) -j $(SIGNOFF_CORES) --out $(CI_DIR)/fct_slice.early
	$(SIGNOFF) run signoff/fct_top.toml --early $(top_NETLIST) -j $(SIGNOFF_CORES) --out $(CI_DIR)/fct_top.early

ci-floorplan: slice-place
	$(MAKE) --no-print-directory slice-check
	$(MAKE) --no-print-directory check-floorplan-cases CHECK_LEVELS=slice

# Flow checks of the placed slice: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies. It also
# writes the placed netlist for equivalence checking.
FLOW_CHECK = $(slice_FLOW) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl \
  STAGE_DEF=$(abspath $(CI_SLICE_PLACED))

.PHONY: slice-flow-checks check-flow-cases
slice-flow-checks: slice-place
	$(FLOW_CHECK) RUN_LOG_NAME_STEM=3_flow_checks CHECK_SDC=$(CURDIR)/constraints/fct_slice.sdc \
	  CHECK_NETLIST=$(abspath $(CI_SLICE_NETLIST))

# the same checks must fail on a constraint file with a dangling query and
# unconstrained outputs
check-flow-cases: slice-place
	@if $(FLOW_CHECK) RUN_LOG_NAME_STEM=case_flow_checks \
	    CHECK_SDC=$(CURDIR)/tests/cases/fct_slice_unconstrained.sdc > $(BUILD)/fct_slice/case_flow_checks.log 2>&1; then \
	  echo "flow checks passed a bad input"; exit 1; \
	fi
	@grep "^FAIL sdc.matches" $(BUILD)/fct_slice/case_flow_checks.log
	@grep "^FAIL sdc.endpoints" $(BUILD)/fct_slice/case_flow_checks.log

# Sign-off
#
# Every level from synthesis to GDS, then one whole sign-off run a level, the
# slice first because the top's run reads the slice's report, then the
# project's own checks on the routed levels.
# Every step runs even when an earlier one fails, so that one run shows every miss.
.PHONY: signoff signoff-slice signoff-top
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

signoff-slice: slice-final
	$(SIGNOFF) run signoff/fct_slice.toml -j $(SIGNOFF_CORES)

signoff-top: top-final
	$(SIGNOFF) run signoff/fct_top.toml -j $(SIGNOFF_CORES)

# Hand-off views
#
# GDS of the top (with the slices merged) and of the slice, the slice's
# abstract and timing views, the final netlists and parasitics of both levels,
# and the constraints by mode.
HANDOFF := $(BUILD)/handoff
SLICE_FINAL_DIR := $(BUILD)/fct_slice/work/results/asap7/fct_slice/base
TOP_FINAL_DIR := $(BUILD)/fct_top/work/results/asap7/fct_top/base

.PHONY: handoff
handoff: slice-final slice-views top-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/fct_slice $(HANDOFF)/fct_top
	cp $(BUILD)/fct_slice/final.gds $(BUILD)/fct_slice/final.def $(HANDOFF)/fct_slice/
	cp $(SLICE_FINAL_DIR)/6_final.v $(HANDOFF)/fct_slice/fct_slice.v
	cp $(SLICE_FINAL_DIR)/6_final.spef $(HANDOFF)/fct_slice/fct_slice.spef
	cp $(BUILD)/fct_slice/views/fct_slice.lef $(BUILD)/fct_slice/views/fct_slice_*.lib $(HANDOFF)/fct_slice/
	cp constraints/fct_slice.sdc constraints/fct_slice.*.sdc $(HANDOFF)/fct_slice/
	cp $(BUILD)/fct_top/final.gds $(BUILD)/fct_top/final.def $(HANDOFF)/fct_top/
	cp $(TOP_FINAL_DIR)/6_final.v $(HANDOFF)/fct_top/fct_top.v
	cp $(TOP_FINAL_DIR)/6_final.spef $(HANDOFF)/fct_top/fct_top.spef
	cp constraints/fct_top.sdc constraints/fct_top.*.sdc $(HANDOFF)/fct_top/
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	@echo "hand-off views in $(HANDOFF)"
