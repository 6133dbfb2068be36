# Synthesis and equivalence checking; included by the project's Makefile

tools_default_goal := $(.DEFAULT_GOAL)

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
TOOL_THREADS ?= 8

# kit
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
SYNTH_VT ?= LVT RVT SLVT
SYNTH_LIBERTY := $(foreach vt,$(SYNTH_VT), \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SRAM_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
SYNTH_MACRO_LIBERTY := $(foreach macro,$(SRAM_MACROS),$(ASAP7_LIB)/$(macro).lib)
SYNTH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(SRAM_MACROS),$(ASAP7)/lef/$(macro).lef)

# The layout flow's own bars, and the flops that have no scan twin.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# The slice's Liberty view from its layout; until it exists the top
# synthesizes with fct_slice as a black box.
SLICE_LIB ?=

RTL_DIR ?= rtl
SYNTH_RTL = $(RTL_DIR)/fct_pkg.sv $(filter-out $(RTL_DIR)/fct_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

SYNTH_SDC_fct_slice := constraints/fct_slice.func.sdc
SYNTH_SDC_fct_top := constraints/fct_top.func.sdc
SYNTH_BLACKBOX_fct_slice :=
SYNTH_BLACKBOX_fct_top = $(if $(SLICE_LIB),,fct_slice)
SYNTH_EXTRA_LIBERTY_fct_slice :=
SYNTH_EXTRA_LIBERTY_fct_top = $(SLICE_LIB)

.PHONY: FORCE
FORCE:

# Content stamps
#
# A stage depends on a stamp file that lists the hashes of its inputs and its
# settings. The stamp is rewritten only when that list changes, so a stage is
# redone on a change of content and not of dates.
# $(1) stamp file, $(2) input files, $(3) settings text
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# Synthesis of one level into $(BUILD)/FOLDER/synth/LEVEL.v: $(1) folder, $(2) level, $(3) RTL
# folder, whose files carry the names of those in rtl/
define synth_level
SYNTH_DIR_$(1) := $(BUILD)/$(1)/synth
SYNTH_RTL_$(1) = $$(patsubst $(RTL_DIR)/%,$(3)/%,$$(SYNTH_RTL))
SYNTH_INPUTS_$(1) = $$(SYNTH_RTL_$(1)) $$(SYNTH_SDC_$(2)) $$(wildcard constraints/$(2).sdc) /opt/signoff/sdc.tcl \
  tools/synth.tcl $$(SYNTH_LIBERTY) $$(SYNTH_MACRO_LIBERTY) $$(SYNTH_EXTRA_LIBERTY_$(2)) $$(SYNTH_LEF)
SYNTH_SETTINGS_$(1) = $$(shell $(GATESYN) --version) threads=$(TOOL_THREADS) dont_use=$$(SYNTH_DONT_USE) blackbox=$$(SYNTH_BLACKBOX_$(2))

$$(SYNTH_DIR_$(1))/inputs.sha256: FORCE
	$$(call content_stamp,$$@,$$(SYNTH_INPUTS_$(1)),$$(SYNTH_SETTINGS_$(1)))

# The lock keeps two builds in one tree from writing the same folder at once.
$$(SYNTH_DIR_$(1))/$(2).v: $$(SYNTH_DIR_$(1))/inputs.sha256
	@echo "synthesizing $(2) into $$@"
	@exec 9> $$(SYNTH_DIR_$(1))/.lock; flock 9; \
	rm -rf $$@ $$(SYNTH_DIR_$(1))/stages; \
	SYNTH_TOP=$(2) SYNTH_OUT=$$(SYNTH_DIR_$(1)) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_LIBERTY="$$(SYNTH_LIBERTY)" SYNTH_MACRO_LIBERTY="$$(SYNTH_MACRO_LIBERTY) $$(SYNTH_EXTRA_LIBERTY_$(2))" \
	SYNTH_LEF="$$(SYNTH_LEF)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" SYNTH_BLACKBOX="$$(SYNTH_BLACKBOX_$(2))" \
	SYNTH_RTL="$$(SYNTH_RTL_$(1))" SYNTH_SDC=$$(SYNTH_SDC_$(2)) \
	$(GATESYN) tools/synth.tcl > $$(SYNTH_DIR_$(1))/$(2).log 2>&1 \
	  || { tail -n 30 $$(SYNTH_DIR_$(1))/$(2).log; exit 1; }
	@grep -a -h 'FLOW-040' $$(SYNTH_DIR_$(1))/$(2).log
	@cat $$(SYNTH_DIR_$(1))/$(2).summary.txt

.PHONY: synth-$(1)
synth-$(1): $$(SYNTH_DIR_$(1))/$(2).v
endef

$(foreach level,fct_slice fct_top,$(eval $(call synth_level,$(level),$(level),$(RTL_DIR))))

include tools/eqcheck.mk

.DEFAULT_GOAL := $(tools_default_goal)
