# Project checks beyond sign-off: make -f scripts/checks.mk checks (or include this file)
#
# Each check reads the routed level (build/LEVEL/final.def) once the layout has written it,
# and the placed one (place.def) until then. The stage used is printed with every figure.

CHECKS_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(CHECKS_MK_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
CHECKS_DIR ?= $(BUILD_DIR)/checks
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
CHECK_THREADS ?= 4
FLAT_THREADS ?= 8

# kit
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR := $(CHECK_PLATFORM)/lib/NLDM
CHECK_SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
CHECK_CELL_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_PLATFORM)/lef/$(sram).lef)
# $(1) corner: SS, TT or FF
check_liberty = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard \
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))) \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_LIB_DIR)/$(sram).lib)
CHECK_RCX_RULES := $(CHECK_PLATFORM)/rcx_patterns.rules
CHECK_RC_SCRIPT := $(CHECK_PLATFORM)/setRC.tcl
CHECK_KIT_MODELS := $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# levels, and the sources that the simulations read
CHECK_TOP_DIR ?= $(BUILD_DIR)/fct_top
CHECK_RTL_DIR ?= $(PROJECT_DIR)/rtl
CHECK_TB_DIR ?= $(PROJECT_DIR)/tb
CHECK_TOP_CONFIG ?= $(PROJECT_DIR)/signoff/fct_top.toml
CHECK_SOURCES ?=
level_def = $(firstword $(wildcard $(BUILD_DIR)/$(1)/final.def) $(BUILD_DIR)/$(1)/place.def)
SLICE_DEF ?= $(call level_def,fct_slice)
TOP_DEF ?= $(firstword $(wildcard $(CHECK_TOP_DIR)/final.def) $(BUILD_DIR)/fct_top/place.def)
SLICE_LEF ?= $(firstword $(wildcard $(BUILD_DIR)/fct_slice/views/fct_slice.lef) $(BUILD_DIR)/fct_slice/abstract/fct_slice.lef)
SLICE_CHAINS ?= $(BUILD_DIR)/fct_slice/work/results/asap7/fct_slice/base/scan_chains.txt
TOP_CHAINS ?= $(BUILD_DIR)/fct_top/work/results/asap7/fct_top/base/scan_chains.txt

VIEWS_DIR := $(CHECKS_DIR)/views
CHECK_SLICE_NETLIST := $(VIEWS_DIR)/fct_slice.v
CHECK_TOP_NETLIST := $(VIEWS_DIR)/fct_top.v
CHECK_CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_SRAM_MODELS := $(foreach sram,$(CHECK_SRAMS),$(PROJECT_DIR)/macros/$(sram).sv)

# Make expands a rule's prerequisites as it reads the rule, so the views are named before the
# simulations' rules, which depend on them.
CHECK_VIEWS := $(VIEWS_DIR)/fct_slice.stage $(VIEWS_DIR)/fct_top.stage

# Root clock gates: the gate watch's bench on the netlists that sign-off simulates, each
# level's netlist with the other level's RTL. The kit cells are modelled from Liberty. The runs
# are those of the watch's extra bench in signoff/fct_top.toml, less the leave to miss
# u_slice3's station gate, which every netlist keeps.
GATE_CELL_MODELS := $(CHECKS_DIR)/cells/liberty_cells.v
GATE_LIBERTY := $(filter-out $(CHECK_LIB_DIR)/fakeram%,$(call check_liberty,TT))
GATE_SLICE_SYNTH := $(BUILD_DIR)/fct_slice/synth/fct_slice.v
GATE_SLICE_FINAL := $(BUILD_DIR)/fct_slice/work/results/asap7/fct_slice/base/6_final.v
GATE_TOP_SYNTH ?= $(BUILD_DIR)/fct_top/synth/fct_top.v
GATE_TOP_FINAL ?= $(BUILD_DIR)/fct_top/work/results/asap7/fct_top/base/6_final.v
GATE_BENCH := $(CHECK_TB_DIR)/fct_ref_pkg.sv $(CHECK_TB_DIR)/fct_stimulus_pkg.sv $(CHECK_TB_DIR)/fct_tb.sv \
  $(PROJECT_DIR)/tests/gate_watch.sv
# $(1) level whose RTL the netlist replaces, $(2) netlist. The RTL's file names are those of rtl/.
gate_rtl = $(patsubst $(PROJECT_DIR)/rtl/%,$(CHECK_RTL_DIR)/%,$(PROJECT_DIR)/rtl/fct_pkg.sv \
  $(filter-out $(PROJECT_DIR)/rtl/fct_pkg.sv $(PROJECT_DIR)/rtl/$(1).sv $(PROJECT_DIR)/rtl/$(1)_%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
gate_sources = $(GATE_CELL_MODELS) $(CHECK_SRAM_MODELS) $(call gate_rtl,$(1)) $(2) $(GATE_BENCH)
GATE_RUNS = $(PYTHON) -c 'import sys, tomllib; \
  benches = tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []); \
  print(*[run.replace(" +gate_station3_optional", "") for bench in benches if "tests/gate_watch.sv" in bench["files"] \
    for run in bench["plusargs"]], sep="\n")' \
  $(CHECK_TOP_CONFIG)

$(GATE_CELL_MODELS): $(GATE_LIBERTY) $(CHECKS_MK_DIR)/liberty_models.py
	@mkdir -p $(@D)
	$(PYTHON) $(CHECKS_MK_DIR)/liberty_models.py $@.new $(GATE_LIBERTY)
	@mv $@.new $@

# The simulations name their tool, so their rules stand in tools/.
include $(PROJECT_DIR)/tools/scan.mk
include $(PROJECT_DIR)/tools/four_state.mk
include $(PROJECT_DIR)/tools/activity.mk
include $(PROJECT_DIR)/tools/gate_check.mk

# the simulations of the RTL and testbench wait for their sources' copies
four-state-top-rtl four-state-slice-rtl check-four-state-case gates-slice-synth gates-slice-final gates-top-synth \
  gates-top-final gates-case-run $(ACTIVITY_DIR)/files.f: $(CHECK_SOURCES)

.PHONY: checks checks-views check-flat-timing check-targets check-idle-ratio check-ir check-cases

checks: check-flat-timing check-targets check-scan check-four-state check-gates check-idle-ratio check-ir \
  top-bus-report check-bus-cases check-spares check-spare-cases report-power-levels check-power-case

# Spare cells and the metal revision of each routed level, from its DEF (scripts/report_spares.tcl):
# at least 1% of the standard cells, at most 3% of their area, every kind within 30 um of each
# cell of the spare area, inputs tied, outputs open, flip-flops on the chains and the planned
# clock gate, and each revision bit's open tie cell within 2 um of the driving one.
SPARE_LIMITS := SPARE_RADIUS_MAX=30 SPARE_MIN_SHARE=1.0 SPARE_MAX_AREA_SHARE=3.0 REVISION_PAIR_MAX=2.0 \
  REVISION_BITS=8
SPARES_DIR := $(CHECKS_DIR)/spares
.PHONY: check-spares check-spare-cases
check-spares: $(SLICE_DEF) $(TOP_DEF)
	@mkdir -p $(SPARES_DIR)
	@failed=0; \
	for level in slice top; do \
	  def=$$([ $$level = slice ] && echo $(SLICE_DEF) || echo $(TOP_DEF)); \
	  flow=$$([ $$level = slice ] && echo '$(slice_FLOW)' || echo '$(top_FLOW)'); \
	  if $$flow OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(CHECKS_MK_DIR)/report_spares.tcl RUN_LOG_NAME_STEM=report_spares \
	    STAGE_DEF=$$def $(SPARE_LIMITS) > $(SPARES_DIR)/$$level.log 2>&1; then :; else failed=1; fi; \
	  sed -n '/^cells /,/^SPARES/p' $(SPARES_DIR)/$$level.log > $(SPARES_DIR)/$$level.txt; \
	  echo "== $$level"; cat $(SPARES_DIR)/$$level.txt; \
	  grep -q '^SPARES PASS' $(SPARES_DIR)/$$level.txt || failed=1; \
	done; \
	exit $$failed

# The spare report must fail on each bad input of tests/cases, on the planned line: level, case and
# the start of the FAIL line.
SPARE_CASES := slice:slice_spare_gap:spares.distance slice:slice_spare_input_moved:spares.tied \
  top:top_revision_apart:revision.pair
check-spare-cases: $(SLICE_DEF) $(TOP_DEF)
	@mkdir -p $(SPARES_DIR)/cases
	@for entry in $(SPARE_CASES); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; reason=$${rest#*:}; \
	  def=$$([ $$level = slice ] && echo $(SLICE_DEF) || echo $(TOP_DEF)); \
	  flow=$$([ $$level = slice ] && echo '$(slice_FLOW)' || echo '$(top_FLOW)'); \
	  out=$(SPARES_DIR)/cases/$$case; \
	  $$flow OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/$$case.tcl RUN_LOG_NAME_STEM=case_$$case \
	    STAGE_DEF=$$def CASE_DEF=$$out.def > $$out.case.log 2>&1 || { tail -n 20 $$out.case.log; exit 1; }; \
	  if $$flow OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(CHECKS_MK_DIR)/report_spares.tcl RUN_LOG_NAME_STEM=case_spares_$$case \
	    STAGE_DEF=$$out.def $(SPARE_LIMITS) > $$out.log 2>&1; then \
	    echo "$$case: the spare report passed a bad input"; exit 1; \
	  elif grep -q "^FAIL $$reason" $$out.log; then \
	    echo "$$case: failed as planned"; grep "^FAIL" $$out.log; \
	  else \
	    echo "$$case: failed for another reason"; grep "^FAIL" $$out.log; exit 1; \
	  fi; \
	done

# Netlist and parasitics of each level, written from its DEF
$(VIEWS_DIR)/fct_slice.stage: $(SLICE_DEF) $(CHECKS_MK_DIR)/level_views.tcl
	@mkdir -p $(@D)
	CHECK_LEFS="$(CHECK_CELL_LEFS)" CHECK_LIBERTY="$(call check_liberty,TT)" LEVEL_DEF=$(SLICE_DEF) \
	  OUT_NETLIST=$(VIEWS_DIR)/fct_slice.v OUT_SPEF=$(VIEWS_DIR)/fct_slice.spef OUT_STAGE=$@.new \
	  RCX_RULES=$(CHECK_RCX_RULES) RC_SCRIPT=$(CHECK_RC_SCRIPT) \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_MK_DIR)/level_views.tcl \
	  > $(VIEWS_DIR)/fct_slice.log 2>&1 || { grep -v 'STA-1212' $(VIEWS_DIR)/fct_slice.log | tail -n 20; exit 1; }
	@mv $@.new $@
	@grep '^INFO fct_slice' $(VIEWS_DIR)/fct_slice.log

$(VIEWS_DIR)/fct_top.stage: $(TOP_DEF) $(SLICE_LEF) $(CHECKS_MK_DIR)/level_views.tcl
	@mkdir -p $(@D)
	CHECK_LEFS="$(CHECK_CELL_LEFS) $(SLICE_LEF)" CHECK_LIBERTY="$(call check_liberty,TT)" LEVEL_DEF=$(TOP_DEF) \
	  OUT_NETLIST=$(VIEWS_DIR)/fct_top.v OUT_SPEF=$(VIEWS_DIR)/fct_top.spef OUT_STAGE=$@.new \
	  RCX_RULES=$(CHECK_RCX_RULES) RC_SCRIPT=$(CHECK_RC_SCRIPT) \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_MK_DIR)/level_views.tcl \
	  > $(VIEWS_DIR)/fct_top.log 2>&1 || { grep -v 'STA-1212' $(VIEWS_DIR)/fct_top.log | tail -n 20; exit 1; }
	@mv $@.new $@
	@grep '^INFO fct_top' $(VIEWS_DIR)/fct_top.log

checks-views: $(CHECK_VIEWS)

# The flat stage is the lower of the two levels: routed only when both are.
check_stage = $(if $(filter 2,$(words $(filter routed,$(foreach level,fct_slice fct_top,$(firstword $(file <$(VIEWS_DIR)/$(level).stage)))))),routed,placed)

# Kit cell models in every flavour, for the netlist simulations
$(CHECK_CELL_MODELS): $(CHECK_KIT_MODELS) $(CHECKS_MK_DIR)/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) $(CHECKS_MK_DIR)/cell_models.py $@ $(CHECK_KIT_MODELS)

# Flat timing
# Each mode and corner runs in a session of its own. A session's log is kept whatever the
# verdict, and the check reads the verdict line from every log.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
flat_corner = $(if $(filter %_ss,$(1)),SS,FF)

$(FLAT_DIR)/%.log: $(CHECK_VIEWS) $(CHECKS_MK_DIR)/flat_timing.tcl $(PROJECT_DIR)/constraints/fct_top.sdc \
    $(PROJECT_DIR)/constraints/fct_top.func.sdc $(PROJECT_DIR)/constraints/fct_top.shift.sdc
	@mkdir -p $(@D)
	@echo "flat timing $* ($(check_stage))"
	@cd $(PROJECT_DIR) && FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_STAGE=$(check_stage) FLAT_FIGURES=$(FLAT_DIR)/$*.figures FLAT_THREADS=$(FLAT_THREADS) \
	  FLAT_LIBERTY="$(call check_liberty,$(call flat_corner,$*))" \
	  SLICE_NETLIST=$(CHECK_SLICE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  SLICE_SPEF=$(VIEWS_DIR)/fct_slice.spef TOP_SPEF=$(VIEWS_DIR)/fct_top.spef \
	  FLAT_SDC=constraints/fct_top.$(firstword $(subst _, ,$*)).sdc FLAT_REPORT_NETS="$(FLAT_REPORT_NETS)" FLAT_LIST_SLACK_PS=$(FLAT_LIST_SLACK_PS) \
	  timeout 1800 $(STA) -no_init -no_splash -exit $(CHECKS_MK_DIR)/flat_timing.tcl 2>&1 \
	  | grep -v '^Warning 1212' > $@.new; mv $@.new $@ || true

check-flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).log)
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(FLAT_DIR)/$$session.log; \
	  grep -h '^PASS\|^FAIL' $$log; \
	  if ! grep -q '^FLAT TIMING PASS' $$log; then \
	    grep -q '^FLAT TIMING FAIL' $$log || echo "FAIL flat timing $$session: no verdict in $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Targets that sign-off does not measure, from the databases and the flat timing
TARGETS_DIR := $(CHECKS_DIR)/targets
slice_setting = $(shell awk '$$1 == "export" && $$2 == "$(1)" { print $$4 }' $(PROJECT_DIR)/flow/slice/config.mk)
TARGET_SETTINGS = UTILIZATION_TARGET=$(call slice_setting,UTILIZATION_TARGET)
FLAT_FIGURES = $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).figures)

check-targets: $(CHECK_VIEWS) $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).log)
	@mkdir -p $(TARGETS_DIR)
	cd $(PROJECT_DIR) && CHECK_LEFS="$(CHECK_CELL_LEFS)" SLICE_LEF=$(SLICE_LEF) SLICE_DEF=$(SLICE_DEF) TOP_DEF=$(TOP_DEF) \
	  CHECK_STAGE=$(check_stage) FLAT_FIGURES="$(FLAT_FIGURES)" $(TARGET_SETTINGS) \
	  timeout 900 $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_MK_DIR)/measure_targets.tcl \
	  > $(TARGETS_DIR)/targets.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|^INFO\|^TARGETS' $(TARGETS_DIR)/targets.log; \
	  grep -q '^TARGETS PASS' $(TARGETS_DIR)/targets.log && [ $$status -eq 0 ]


# Activity by cell pin, as the timer annotates it, from the simulator's activity by net
$(ACTIVITY_DIR)/%.pins.saif: $(ACTIVITY_DIR)/%.saif $(CHECKS_MK_DIR)/saif_pins.py
	$(PYTHON) $(CHECKS_MK_DIR)/saif_pins.py $< $@.new $(ACTIVITY_SAIF_SCOPE) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)
	@mv $@.new $@

PIN_SAIF := $(ACTIVITY_DIR)/workload.pins.saif $(ACTIVITY_DIR)/idle.pins.saif

# Idle ratio: standard-cell power in the idle window over that in the sustained window
POWER_DIR := $(CHECKS_DIR)/power

check-idle-ratio: $(CHECK_VIEWS) $(PIN_SAIF) $(ACTIVITY_DIR)/windows.txt
	@mkdir -p $(POWER_DIR)
	@cd $(PROJECT_DIR) && POWER_STAGE=$(check_stage) POWER_FIGURES=$(POWER_DIR)/idle_ratio.figures \
	  POWER_LIBERTY="$(call check_liberty,TT)" SLICE_NETLIST=$(CHECK_SLICE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  SLICE_SPEF=$(VIEWS_DIR)/fct_slice.spef TOP_SPEF=$(VIEWS_DIR)/fct_top.spef POWER_SDC=constraints/fct_top.func.sdc \
	  POWER_WINDOWS=$(ACTIVITY_DIR)/windows.txt WORKLOAD_SAIF=$(ACTIVITY_DIR)/workload.pins.saif \
	  IDLE_SAIF=$(ACTIVITY_DIR)/idle.pins.saif SAIF_SCOPE=$(ACTIVITY_SAIF_SCOPE) \
	  timeout 1800 $(STA) -no_init -no_splash -exit $(CHECKS_MK_DIR)/idle_power.tcl 2>&1 \
	  | grep -v '^Warning 1212' > $(POWER_DIR)/idle_ratio.log; \
	grep '^FIGURE\|^PASS\|^FAIL' $(POWER_DIR)/idle_ratio.log; \
	grep -q '^PASS idle ratio' $(POWER_DIR)/idle_ratio.log

# Standard-cell power of each level in the sustained window, and the hold buffers' share. The
# top's own cells are held to TOP_POWER_LIMIT_MW, the grade's 7.20 mW (release 1.3's 6.60 mW
# at 941 ps scaled to 888 ps, with room for the grade's new registers).
TOP_POWER_LIMIT_MW ?= 7.20
.PHONY: report-power-levels check-power-case
report-power-levels: $(CHECK_VIEWS) $(ACTIVITY_DIR)/workload.pins.saif
	@mkdir -p $(POWER_DIR)
	@cd $(PROJECT_DIR) && POWER_FIGURES=$(POWER_DIR)/levels.figures POWER_LIBERTY="$(call check_liberty,TT)" \
	  SLICE_NETLIST=$(CHECK_SLICE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) SLICE_SPEF=$(VIEWS_DIR)/fct_slice.spef \
	  TOP_SPEF=$(VIEWS_DIR)/fct_top.spef POWER_SDC=constraints/fct_top.func.sdc \
	  WORKLOAD_SAIF=$(ACTIVITY_DIR)/workload.pins.saif SAIF_SCOPE=$(ACTIVITY_SAIF_SCOPE) \
	  TOP_POWER_LIMIT_MW=$(TOP_POWER_LIMIT_MW) \
	  timeout 1800 $(STA) -no_init -no_splash -exit $(CHECKS_MK_DIR)/power_levels.tcl 2>&1 \
	  | grep -v '^Warning 1212' > $(POWER_DIR)/levels.log; \
	grep '^FIGURE\|^PASS\|^FAIL' $(POWER_DIR)/levels.log; \
	grep -q '^POWER LEVELS DONE' $(POWER_DIR)/levels.log

# bad input: a limit of 1 mW must fail on the top's power
check-power-case:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-power-levels TOP_POWER_LIMIT_MW=1.0 \
	    POWER_DIR=$(POWER_DIR)/case > /dev/null 2>&1; then \
	  echo "power_limit_low: the power check passed a bad input"; exit 1; \
	elif grep -q '^FAIL top power' $(POWER_DIR)/case/levels.log; then \
	  echo "power_limit_low: failed as planned"; grep '^FAIL' $(POWER_DIR)/case/levels.log; \
	else echo "power_limit_low: failed for another reason"; tail -n 5 $(POWER_DIR)/case/levels.log; exit 1; fi

# Static drop per rail: the slice on its own grid, then the top with the slices' powers
IR_DIR := $(CHECKS_DIR)/ir
SLICE_VIEWS_DIR = $(dir $(SLICE_LEF))

$(IR_DIR)/fct_slice.figures: $(CHECK_VIEWS) $(ACTIVITY_DIR)/workload.pins.saif $(CHECKS_MK_DIR)/ir_drop.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@cd $(PROJECT_DIR) && IR_LEVEL=fct_slice IR_DIR=$(IR_DIR) CHECK_LEFS="$(CHECK_CELL_LEFS)" RC_SCRIPT=$(CHECK_RC_SCRIPT) \
	  IR_LIBERTY="$(call check_liberty,TT)" IR_DEF=$(SLICE_DEF) IR_SPEF=$(VIEWS_DIR)/fct_slice.spef \
	  IR_SDC=constraints/fct_slice.func.sdc WORKLOAD_SAIF=$(ACTIVITY_DIR)/workload.pins.saif SAIF_SCOPE=$(ACTIVITY_SAIF_SCOPE) \
	  timeout 1800 $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_MK_DIR)/ir_drop.tcl \
	  > $(IR_DIR)/fct_slice.log 2>&1 || true
	@grep '^FAIL' $(IR_DIR)/fct_slice.log; [ -s $@ ] && ! grep -q '^FAIL' $(IR_DIR)/fct_slice.log \
	  || { echo "FAIL ir: the slice run did not finish, see $(IR_DIR)/fct_slice.log"; rm -f $@; exit 1; }

check-ir: $(IR_DIR)/fct_slice.figures
	@cd $(PROJECT_DIR) && IR_LEVEL=fct_top IR_DIR=$(IR_DIR) CHECK_LEFS="$(CHECK_CELL_LEFS) $(SLICE_LEF)" \
	  RC_SCRIPT=$(CHECK_RC_SCRIPT) TOP_LAYER_RC=$(PROJECT_DIR)/flow/top/layer_rc.tcl \
	  IR_LIBERTY="$(call check_liberty,TT) $(SLICE_VIEWS_DIR)fct_slice_typ.lib" IR_DEF=$(TOP_DEF) \
	  IR_SPEF=$(VIEWS_DIR)/fct_top.spef IR_SDC=constraints/fct_top.func.sdc SLICE_IR_FIGURES=$< \
	  WORKLOAD_SAIF=$(ACTIVITY_DIR)/workload.pins.saif SAIF_SCOPE=$(ACTIVITY_SAIF_SCOPE) \
	  timeout 1800 $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_MK_DIR)/ir_drop.tcl \
	  > $(IR_DIR)/fct_top.log 2>&1; status=$$?; \
	grep '^FIGURE' $<; grep '^FIGURE\|^PASS\|^FAIL\|^IR' $(IR_DIR)/fct_top.log; \
	[ $$status -eq 0 ] && grep -q '^IR PASS' $(IR_DIR)/fct_top.log

# Bad inputs
# Each check must fail on its own input from tests/cases, and for the planned reason: the line
# that must fail is named, and any other failure fails the case.
CASES_DIR := $(CHECKS_DIR)/cases

# $(1) case, $(2) log, $(3) pattern of the line that must fail
define expect_failure
	@if grep -q '^$(3)' $(2); then \
	  grep '^$(3)' $(2) | head -n 4; echo "$(1): failed as planned"; \
	else \
	  grep '^FAIL\|^PASS' $(2) | head -n 10; echo "$(1): did not fail as planned, see $(2)"; exit 1; \
	fi
endef

.PHONY: check-flat-timing-case check-targets-case check-idle-ratio-case check-ir-case check-gates-case
check-cases: check-flat-timing-case check-targets-case check-idle-ratio-case check-ir-case check-scan-case \
  check-four-state-case check-gates-case

# Slice wires ten times heavier: setup must fail in the functional mode at SS.
check-flat-timing-case: $(CHECK_VIEWS)
	@mkdir -p $(CASES_DIR)
	@$(PYTHON) $(PROJECT_DIR)/tests/cases/spef_scaled.py $(VIEWS_DIR)/fct_slice.spef 10 $(CASES_DIR)/fct_slice.heavy.spef
	@cd $(PROJECT_DIR) && FLAT_MODE=func FLAT_CORNER=ss FLAT_STAGE=$(check_stage) \
	  FLAT_FIGURES=$(CASES_DIR)/flat.figures FLAT_THREADS=$(FLAT_THREADS) FLAT_LIBERTY="$(call check_liberty,SS)" \
	  SLICE_NETLIST=$(CHECK_SLICE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  SLICE_SPEF=$(CASES_DIR)/fct_slice.heavy.spef TOP_SPEF=$(VIEWS_DIR)/fct_top.spef FLAT_SDC=constraints/fct_top.func.sdc \
	  timeout 1800 $(STA) -no_init -no_splash -exit $(CHECKS_MK_DIR)/flat_timing.tcl 2>&1 \
	  | grep -v '^Warning 1212' > $(CASES_DIR)/flat.log || true
	$(call expect_failure,spef_scaled,$(CASES_DIR)/flat.log,FAIL setup func ss)

# Every slice cell in SLVT: the slice's SLVT share must fail. The top's die 10% wider: its
# aspect must fail.
check-targets-case: $(CHECK_VIEWS) $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).log)
	@mkdir -p $(CASES_DIR)
	@sed -f $(PROJECT_DIR)/tests/cases/slice_all_slvt.sed $(SLICE_DEF) > $(CASES_DIR)/fct_slice.slvt.def
	@cd $(PROJECT_DIR) && CHECK_LEFS="$(CHECK_CELL_LEFS)" SLICE_LEF=$(SLICE_LEF) SLICE_DEF=$(CASES_DIR)/fct_slice.slvt.def \
	  TOP_DEF=$(TOP_DEF) CHECK_STAGE=$(check_stage) FLAT_FIGURES="$(FLAT_FIGURES)" $(TARGET_SETTINGS) \
	  timeout 900 $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_MK_DIR)/measure_targets.tcl \
	  > $(CASES_DIR)/targets.log 2>&1 || true
	$(call expect_failure,slice_all_slvt,$(CASES_DIR)/targets.log,FAIL slvt fct_slice)
	@awk -f $(PROJECT_DIR)/tests/cases/top_die_wide.awk $(TOP_DEF) > $(CASES_DIR)/fct_top.wide.def
	@cd $(PROJECT_DIR) && CHECK_LEFS="$(CHECK_CELL_LEFS)" SLICE_LEF=$(SLICE_LEF) SLICE_DEF=$(SLICE_DEF) \
	  TOP_DEF=$(CASES_DIR)/fct_top.wide.def CHECK_STAGE=$(check_stage) FLAT_FIGURES="$(FLAT_FIGURES)" $(TARGET_SETTINGS) \
	  timeout 900 $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_MK_DIR)/measure_targets.tcl \
	  > $(CASES_DIR)/targets_wide.log 2>&1 || true
	$(call expect_failure,top_die_wide,$(CASES_DIR)/targets_wide.log,FAIL aspect fct_top)

# The idle window moved onto the sustained one: the ratio must come out near 100% and fail.
check-idle-ratio-case: $(CHECK_VIEWS) $(PIN_SAIF) $(ACTIVITY_DIR)/windows.txt
	@mkdir -p $(CASES_DIR)
	@awk -f $(PROJECT_DIR)/tests/cases/idle_window_busy.awk $(ACTIVITY_DIR)/windows.txt > $(CASES_DIR)/windows.txt
	@cd $(PROJECT_DIR) && POWER_STAGE=$(check_stage) POWER_FIGURES=$(CASES_DIR)/idle_ratio.figures \
	  POWER_LIBERTY="$(call check_liberty,TT)" SLICE_NETLIST=$(CHECK_SLICE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  SLICE_SPEF=$(VIEWS_DIR)/fct_slice.spef TOP_SPEF=$(VIEWS_DIR)/fct_top.spef POWER_SDC=constraints/fct_top.func.sdc \
	  POWER_WINDOWS=$(CASES_DIR)/windows.txt WORKLOAD_SAIF=$(ACTIVITY_DIR)/workload.pins.saif \
	  IDLE_SAIF=$(ACTIVITY_DIR)/workload.pins.saif SAIF_SCOPE=$(ACTIVITY_SAIF_SCOPE) \
	  timeout 1800 $(STA) -no_init -no_splash -exit $(CHECKS_MK_DIR)/idle_power.tcl 2>&1 \
	  | grep -v '^Warning 1212' > $(CASES_DIR)/idle_ratio.log || true
	$(call expect_failure,idle_window_busy,$(CASES_DIR)/idle_ratio.log,FAIL idle ratio)

# The workload's toggle counts twenty times higher: the slice's own drop must fail on VDD.
check-ir-case: $(CHECK_VIEWS) $(ACTIVITY_DIR)/workload.pins.saif
	@mkdir -p $(CASES_DIR)/ir
	@$(PYTHON) $(PROJECT_DIR)/tests/cases/saif_scaled.py $(ACTIVITY_DIR)/workload.pins.saif 20 $(CASES_DIR)/workload.busy.saif
	@cd $(PROJECT_DIR) && IR_LEVEL=fct_slice IR_DIR=$(CASES_DIR)/ir CHECK_LEFS="$(CHECK_CELL_LEFS)" RC_SCRIPT=$(CHECK_RC_SCRIPT) \
	  IR_LIBERTY="$(call check_liberty,TT)" IR_DEF=$(SLICE_DEF) IR_SPEF=$(VIEWS_DIR)/fct_slice.spef \
	  IR_SDC=constraints/fct_slice.func.sdc WORKLOAD_SAIF=$(CASES_DIR)/workload.busy.saif SAIF_SCOPE=$(ACTIVITY_SAIF_SCOPE) \
	  timeout 1800 $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_MK_DIR)/ir_drop.tcl \
	  > $(CASES_DIR)/ir/fct_slice.log 2>&1 || true
	@cd $(PROJECT_DIR) && IR_LEVEL=fct_top IR_DIR=$(CASES_DIR)/ir CHECK_LEFS="$(CHECK_CELL_LEFS) $(SLICE_LEF)" \
	  RC_SCRIPT=$(CHECK_RC_SCRIPT) TOP_LAYER_RC=$(PROJECT_DIR)/flow/top/layer_rc.tcl \
	  IR_LIBERTY="$(call check_liberty,TT) $(SLICE_VIEWS_DIR)fct_slice_typ.lib" IR_DEF=$(TOP_DEF) \
	  IR_SPEF=$(VIEWS_DIR)/fct_top.spef IR_SDC=constraints/fct_top.func.sdc SLICE_IR_FIGURES=$(CASES_DIR)/ir/fct_slice.figures \
	  WORKLOAD_SAIF=$(ACTIVITY_DIR)/workload.pins.saif SAIF_SCOPE=$(ACTIVITY_SAIF_SCOPE) \
	  timeout 1800 $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_MK_DIR)/ir_drop.tcl \
	  > $(CASES_DIR)/ir/fct_top.log 2>&1 || true
	$(call expect_failure,saif_scaled,$(CASES_DIR)/ir/fct_top.log,FAIL ir VDD fct_slice)

# The synthesized slice with its own gate's enable tied to 1: in one run, the own gates of all
# four slices must clock past their drain, and no other gate may.
GATE_CASE_DIR := $(CHECKS_DIR)/gates/own_enable_tied
GATE_CASE_LOG := $(GATE_CASE_DIR)/test=idle,gate_station_only=7.log

check-gates-case:
	@mkdir -p $(GATE_CASE_DIR)
	@sed -f $(PROJECT_DIR)/tests/cases/gate_own_enable_tied.sed $(GATE_SLICE_SYNTH) > $(GATE_CASE_DIR)/fct_slice.v
	@! cmp -s $(GATE_SLICE_SYNTH) $(GATE_CASE_DIR)/fct_slice.v \
	  || { echo "gate_own_enable_tied: the edit matched nothing in $(GATE_SLICE_SYNTH)"; exit 1; }
	@rm -f $(GATE_CASE_LOG)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gates-case-run GATE_CASE=own_enable_tied \
	    GATE_CASE_LEVEL=fct_slice GATE_CASE_NETLIST=$(GATE_CASE_DIR)/fct_slice.v \
	    GATE_CASE_RUN='+test=idle +gate_station_only=7' > $(GATE_CASE_DIR)/case.out 2>&1; then \
	  cat $(GATE_CASE_DIR)/case.out; echo "gate_own_enable_tied: the gate check passed a bad input"; exit 1; \
	fi; \
	grep '^gate watch: .* edges past the limits' $(GATE_CASE_LOG) | sed 's/ gate [^:]*:.*, / gate: /'; \
	own=$$(grep -c '^gate watch: u_slice[0-3] own gate .*, [1-9][0-9]* edges past the limits' $(GATE_CASE_LOG)); \
	clean=$$(grep -c '^gate watch: .* gate .*, 0 edges past the limits' $(GATE_CASE_LOG)); \
	if [ "$$own" = 4 ] && [ "$$clean" = 5 ] && grep -qx 'BENCH PASS' $(GATE_CASE_LOG); then \
	  echo "gate_own_enable_tied: failed as planned"; \
	else \
	  cat $(GATE_CASE_DIR)/case.out; echo "gate_own_enable_tied: failed for another reason"; exit 1; \
	fi
