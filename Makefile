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

# the 1.125 GHz grade; the testbench's own default is the 941 ps bin
BENCH_PERIOD_NS := 0.888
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
	@echo "make handoff-checks   the hand-off views against the routed levels (handoff-cases: bad inputs)"
	@echo "make checks           the project's own checks on the routed levels"
	@echo "make signoff          every level from a clean checkout to GDS, sign-off, then the checks"

# Landing checks
#
# The testbench, coverage and mutants of both levels, the slice's flow through global placement with its own checks,
# equivalence of the placed slice netlist, the early sign-off of both levels and
# the floorplan check.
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
# Every level from synthesis to GDS, then one whole sign-off run a level, the slice first
# because the top's run reads the slice's report, and the project's own checks.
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
# GDS of the top (with the slices merged) and of the slice, the slice's abstract and timing
# views, the final netlists, parasitics of both levels extracted with sign-off's rules, and
# stand-alone constraints of each level, mode and corner. HANDOFF_FROM can name another finished build to take the
# views from as they are. Left at the project's own build, it brings the layout up to date
# first.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_FROM ?= $(BUILD_DIR)
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS ?= fct_slice fct_top
handoff_layout := $(if $(filter $(abspath $(HANDOFF_FROM)),$(abspath $(BUILD_DIR))),slice-final slice-views $(SHIPPED_TOP_GOAL))
handoff_results = $(HANDOFF_FROM)/$(1)/work/results/asap7/$(1)/base
HANDOFF_VIEWS ?= $(HANDOFF_FROM)/fct_slice/views
HANDOFF_TOP_DIR ?= $(HANDOFF_FROM)/fct_top
HANDOFF_TOP_NETLIST ?= $(call handoff_results,fct_top)/6_final.v
# $(1) level: its routed folder and final netlist
handoff_dir = $(if $(filter fct_top,$(1)),$(HANDOFF_TOP_DIR),$(HANDOFF_FROM)/$(1))
handoff_netlist = $(if $(filter fct_top,$(1)),$(HANDOFF_TOP_NETLIST),$(call handoff_results,$(1))/6_final.v)

# $(1) corner: SS, TT or FF
corner_name = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
view_corner = $(subst SS,slow,$(subst TT,typ,$(subst FF,fast,$(1))))
handoff_lefs_fct_slice := $(CHECK_CELL_LEFS)
handoff_lefs_fct_top := $(CHECK_CELL_LEFS) $(HANDOFF_VIEWS)/fct_slice.lef
handoff_liberty_fct_slice = $(call check_liberty,$(1))
handoff_liberty_fct_top = $(call check_liberty,$(1)) $(HANDOFF_VIEWS)/fct_slice_$(call view_corner,$(1)).lib
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(level)/$(level).$(mode).$(call corner_name,$(corner)).sdc)))

# parasitics: $(1) level
define handoff_spef
$(HANDOFF_WORK)/$(1).spef: $(call handoff_dir,$(1))/final.def scripts/handoff_extract.tcl | $(handoff_layout)
	@mkdir -p $$(@D)
	HANDOFF_LEFS="$(handoff_lefs_$(1))" LEVEL_DEF=$$< RC_SCRIPT=$(CHECK_RC_SCRIPT) RCX_RULES=$(CHECK_RCX_RULES) \
	  OUT_SPEF=$$@.new timeout 3600 $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/handoff_extract.tcl \
	  > $(HANDOFF_WORK)/$(1).extract.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1).extract.log; exit 1; }
	@grep '^INFO' $(HANDOFF_WORK)/$(1).extract.log
	@mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spef,$(level))))

# Stand-alone SDC: $(1) level, $(2) mode, $(3) corner
define handoff_sdc
$(HANDOFF_WORK)/$(1).$(2).$(call corner_name,$(3)).sdc: $(HANDOFF_WORK)/$(1).spef constraints/$(1).sdc constraints/$(1).$(2).sdc \
    scripts/handoff_sdc.tcl | $(handoff_layout)
	@rm -f $$@
	HANDOFF_LEFS="$(handoff_lefs_$(1))" HANDOFF_LIBERTY="$(call handoff_liberty_$(1),$(3))" \
	  LEVEL_DEF=$(call handoff_dir,$(1))/final.def LEVEL_SPEF=$(HANDOFF_WORK)/$(1).spef LEVEL_SDC=constraints/$(1).$(2).sdc \
	  HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) OUT_SDC=$$@ OUT_FIGURES=$$(@:.sdc=.figures) \
	  timeout 3600 $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/handoff_sdc.tcl \
	  > $$(@:.sdc=.log) 2>&1 || { grep -v 'STA-1212' $$(@:.sdc=.log) | tail -n 20; rm -f $$@; exit 1; }
	@grep '^INFO\|^FAIL' $$(@:.sdc=.log)
$(HANDOFF)/$(1)/$(1).$(2).$(call corner_name,$(3)).sdc: $(HANDOFF_WORK)/$(1).$(2).$(call corner_name,$(3)).sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

.PHONY: handoff handoff-files
handoff: $(handoff_layout)
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-files
	cd $(HANDOFF) && sha256sum fct_slice/* fct_top/* > SHA256SUMS
	@echo "hand-off views in $(HANDOFF)"

handoff-files: $(HANDOFF_SDC) $(HANDOFF_WORK)/fct_slice.spef $(HANDOFF_WORK)/fct_top.spef
	mkdir -p $(HANDOFF)/fct_slice $(HANDOFF)/fct_top
	cp $(call handoff_dir,fct_slice)/final.gds $(HANDOFF)/fct_slice/fct_slice.gds
	cp $(call handoff_dir,fct_slice)/final.def $(HANDOFF)/fct_slice/fct_slice.def
	cp $(call handoff_netlist,fct_slice) $(HANDOFF)/fct_slice/fct_slice.v
	cp $(HANDOFF_WORK)/fct_slice.spef $(HANDOFF)/fct_slice/fct_slice.spef
	cp $(HANDOFF_VIEWS)/fct_slice.lef $(foreach corner,slow typ fast,$(HANDOFF_VIEWS)/fct_slice_$(corner).lib) $(HANDOFF)/fct_slice/
	cp $(call handoff_dir,fct_top)/final.gds $(HANDOFF)/fct_top/fct_top.gds
	cp $(call handoff_dir,fct_top)/final.def $(HANDOFF)/fct_top/fct_top.def
	cp $(call handoff_netlist,fct_top) $(HANDOFF)/fct_top/fct_top.v
	cp $(HANDOFF_WORK)/fct_top.spef $(HANDOFF)/fct_top/fct_top.spef

# Checks of the hand-off views
#
# Each stand-alone SDC is read in a fresh timer session with the shipped netlist and Liberty,
# then timed with the shipped SPEF against the committed constraints' figures. The slice's
# abstract is compared with its routed DEF, and each timing view with the routed slice at its
# corner.
.PHONY: handoff-checks handoff-sdc-check handoff-abstract-check handoff-views-check handoff-cases
handoff-checks:
	@failed=0; \
	for check in handoff-sdc-check handoff-abstract-check handoff-views-check; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "$$failed hand-off checks failed"; test $$failed -eq 0

# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) log
handoff_compare = CHECK_SDC=$(4) CHECK_LABEL="$(1) $(2) $(3)" CHECK_LIBERTY="$(call handoff_liberty_$(1),$(3))" \
  CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_DESIGN=$(1) CHECK_SPEF=$(HANDOFF)/$(1)/$(1).spef \
  CHECK_FIGURES=$(HANDOFF_WORK)/$(1).$(2).$(call corner_name,$(3)).figures \
  timeout 3600 $(STA) -no_init -no_splash -exit scripts/handoff_sdc_compare.tcl > $(5) 2>&1

handoff-sdc-check: $(HANDOFF_SDC)
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  log=$(HANDOFF_WORK)/$(level).$(mode).$(call corner_name,$(corner)).compare.log; \
	  $(call handoff_compare,$(level),$(mode),$(corner),$(HANDOFF)/$(level)/$(level).$(mode).$(call corner_name,$(corner)).sdc,$$log); \
	  grep '^PASS\|^FAIL\|^  ' $$log; \
	  grep -q '^SDC PASS' $$log || { grep -q '^SDC FAIL' $$log || echo "FAIL sdc $(level) $(mode) $(corner): no verdict in $$log"; failed=1; };))) \
	exit $$failed

handoff-abstract-check: | $(handoff_layout)
	@mkdir -p $(HANDOFF_WORK)
	@CHECK_LEFS="$(CHECK_CELL_LEFS)" ABSTRACT_LEF=$(HANDOFF_VIEWS)/fct_slice.lef SLICE_DEF=$(HANDOFF_FROM)/fct_slice/final.def \
	  timeout 900 $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1; \
	grep '^PASS\|^FAIL\|^  \|^ABSTRACT' $(HANDOFF_WORK)/abstract.log; \
	grep -q '^ABSTRACT PASS' $(HANDOFF_WORK)/abstract.log

# $(1) corner, $(2) timing view, $(3) log
handoff_view_check = CHECK_LABEL="fct_slice $(1)" VIEW_LIB=$(2) CHECK_LEFS="$(CHECK_CELL_LEFS)" \
  CHECK_LIBERTY="$(call check_liberty,$(1))" SLICE_DEF=$(HANDOFF_FROM)/fct_slice/final.def \
  SLICE_SDC=$(CURDIR)/constraints/fct_slice.sdc SLICE_SPEF=$(HANDOFF_WORK)/fct_slice.spef CHECK_WORK=$(HANDOFF_WORK) \
  timeout 1800 $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_slice_liberty.tcl > $(3) 2>&1

handoff-views-check: $(HANDOFF_WORK)/fct_slice.spef
	@failed=0; \
	$(foreach corner,SS TT FF,\
	  log=$(HANDOFF_WORK)/views.$(call corner_name,$(corner)).log; \
	  $(call handoff_view_check,$(corner),$(HANDOFF_VIEWS)/fct_slice_$(call view_corner,$(corner)).lib,$$log); \
	  grep '^INFO\|^MISS\|^PASS\|^FAIL' $$log; \
	  grep -q '^VIEWS PASS' $$log || { grep -q '^VIEWS FAIL' $$log || echo "FAIL views $(corner): no verdict in $$log"; failed=1; };) \
	exit $$failed

# Bad inputs of the hand-off checks: budgets counted from the ideal edge again, the top's
# crossing limits at its ports dropped, the top's crossings 10% looser, the slice's scan_en
# pin moved in its abstract, and in the slice view the latest insertion 10% late, an output's
# wire back as pin capacitance and an output's clock-to-output figures 2% early
HANDOFF_CASES := $(HANDOFF_WORK)/cases
handoff-cases: $(HANDOFF)/fct_slice/fct_slice.func.ss.sdc $(HANDOFF)/fct_top/fct_top.func.ss.sdc $(HANDOFF_WORK)/fct_slice.spef
	@mkdir -p $(HANDOFF_CASES)
	@awk -f tests/cases/sdc_budgets_unresolved.awk $(HANDOFF)/fct_slice/fct_slice.func.ss.sdc > $(HANDOFF_CASES)/fct_slice.func.ss.sdc
	@$(call handoff_compare,fct_slice,func,SS,$(HANDOFF_CASES)/fct_slice.func.ss.sdc,$(HANDOFF_CASES)/sdc.log) || true
	$(call expect_failure,sdc_budgets_unresolved,$(HANDOFF_CASES)/sdc.log,FAIL sdc.ports)
	@awk -f tests/cases/sdc_crossing_port_limits_dropped.awk $(HANDOFF)/fct_top/fct_top.func.ss.sdc > $(HANDOFF_CASES)/fct_top.func.ss.sdc
	@$(call handoff_compare,fct_top,func,SS,$(HANDOFF_CASES)/fct_top.func.ss.sdc,$(HANDOFF_CASES)/sdc_crossing.log) || true
	$(call expect_failure,sdc_crossing_port_limits_dropped,$(HANDOFF_CASES)/sdc_crossing.log,FAIL sdc.ports)
	@awk -f tests/cases/sdc_crossing_limit_loose.awk $(HANDOFF)/fct_top/fct_top.func.ss.sdc > $(HANDOFF_CASES)/fct_top.func.ss.sdc
	@$(call handoff_compare,fct_top,func,SS,$(HANDOFF_CASES)/fct_top.func.ss.sdc,$(HANDOFF_CASES)/sdc_loose.log) || true
	$(call expect_failure,sdc_crossing_limit_loose,$(HANDOFF_CASES)/sdc_loose.log,FAIL sdc.pairs)
	@awk -f tests/cases/abstract_pin_moved.awk $(HANDOFF_VIEWS)/fct_slice.lef > $(HANDOFF_CASES)/fct_slice.lef
	@CHECK_LEFS="$(CHECK_CELL_LEFS)" ABSTRACT_LEF=$(HANDOFF_CASES)/fct_slice.lef SLICE_DEF=$(HANDOFF_FROM)/fct_slice/final.def \
	  timeout 900 $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_abstract.tcl \
	  > $(HANDOFF_CASES)/abstract.log 2>&1 || true
	$(call expect_failure,abstract_pin_moved,$(HANDOFF_CASES)/abstract.log,FAIL abstract.pins)
	@awk -f tests/cases/liberty_insertion_late.awk $(HANDOFF_VIEWS)/fct_slice_slow.lib > $(HANDOFF_CASES)/fct_slice_slow.lib
	@$(call handoff_view_check,SS,$(HANDOFF_CASES)/fct_slice_slow.lib,$(HANDOFF_CASES)/views.log) || true
	$(call expect_failure,liberty_insertion_late,$(HANDOFF_CASES)/views.log,MISS fct_slice SS clk max_clock_tree_path)
	@awk -f tests/cases/liberty_output_capacitance.awk $(HANDOFF_VIEWS)/fct_slice_slow.lib > $(HANDOFF_CASES)/fct_slice_slow.lib
	@$(call handoff_view_check,SS,$(HANDOFF_CASES)/fct_slice_slow.lib,$(HANDOFF_CASES)/views_capacitance.log) || true
	$(call expect_failure,liberty_output_capacitance,$(HANDOFF_CASES)/views_capacitance.log,MISS fct_slice SS rec_out\[240\]: output pin capacitance)
	@awk -f tests/cases/liberty_output_early.awk $(HANDOFF_VIEWS)/fct_slice_slow.lib > $(HANDOFF_CASES)/fct_slice_slow.lib
	@$(call handoff_view_check,SS,$(HANDOFF_CASES)/fct_slice_slow.lib,$(HANDOFF_CASES)/views_early.log) || true
	$(call expect_failure,liberty_output_early,$(HANDOFF_CASES)/views_early.log,MISS fct_slice SS desc_out\[0\] rising_edge cell_rise max)
