# Equivalence of a level's netlist with its RTL, by eqcheck; included by tools.mk
#
# EQ_NETLIST_<level> names the netlist to prove. It is the synthesized one by
# default, and CI points it at the last netlist of the flow.

EQ_NETLIST_fct_slice ?= $(BUILD)/fct_slice/synth/fct_slice.v
EQ_NETLIST_fct_top ?= $(BUILD)/fct_top/synth/fct_top.v
EQ_STAGES_fct_slice ?= $(BUILD)/fct_slice/synth/stages
EQ_STAGES_fct_top ?= $(BUILD)/fct_top/synth/stages
EQ_CLOCKS_fct_slice := clk
EQ_CLOCKS_fct_top := clk pclk
EQ_BUDGET_S ?= 1800

# Scan is compared in functional mode only, so scan_en is held at 0 and the
# scan outputs, which the layout stitches, are taken off both sides.
EQ_REMOVED_PORTS := scan_out

EQ_LIBERTY = $(SYNTH_LIBERTY) $(SYNTH_MACRO_LIBERTY)
eq_quoted = [$(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))]
empty :=
space := $(empty) $(empty)
comma := ,

# $(1) level
define eqcheck_level
EQ_DIR_$(1) := $(BUILD)/$(1)/eqcheck
EQ_INPUTS_$(1) = $$(SYNTH_RTL) $$(EQ_NETLIST_$(1)) tools/eqcheck_drop_ports.py $$(EQ_LIBERTY)
EQ_SETTINGS_$(1) = $$(shell $(GATESYN) --version) $$(shell $(EQCHECK) --version) clocks=$$(EQ_CLOCKS_$(1)) \
  blackbox=$$(SYNTH_BLACKBOX_$(1)) budget=$(EQ_BUDGET_S) stages=$$(EQ_STAGES_$(1))

$$(EQ_DIR_$(1))/inputs.sha256: $$(EQ_NETLIST_$(1)) FORCE
	$$(call content_stamp,$$@,$$(EQ_INPUTS_$(1)),$$(EQ_SETTINGS_$(1)))

$$(EQ_DIR_$(1))/equivalent: $$(EQ_DIR_$(1))/inputs.sha256
	@echo "proving $$(EQ_NETLIST_$(1)) against the RTL of $(1)"
	@exec 9> $$(EQ_DIR_$(1))/.lock; flock 9; \
	rm -rf $$@ $$(EQ_DIR_$(1))/in $$(EQ_DIR_$(1))/report.json; \
	mkdir -p $$(EQ_DIR_$(1))/in; \
	$(GATESYN) ref --top $(1) $$(addprefix --lib ,$$(EQ_LIBERTY)) $$(addprefix --blackbox ,$$(SYNTH_BLACKBOX_$(1))) \
	  $$(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --findings $$(EQ_DIR_$(1))/in/ref.findings \
	  -o $$(EQ_DIR_$(1))/in/ref.v $$(SYNTH_RTL) > $$(EQ_DIR_$(1))/ref.log 2>&1 \
	  || { tail -n 20 $$(EQ_DIR_$(1))/ref.log; exit 1; }; \
	python3 tools/eqcheck_drop_ports.py $$(EQ_NETLIST_$(1)) $$(EQ_DIR_$(1))/in/net.v $(1) $(EQ_REMOVED_PORTS) || exit 1; \
	if [ -d $$(EQ_STAGES_$(1)) ]; then cp -r $$(EQ_STAGES_$(1)) $$(EQ_DIR_$(1))/in/stages; \
	else mkdir $$(EQ_DIR_$(1))/in/stages; fi; \
	{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: $$(call eq_quoted,$$(EQ_LIBERTY))"; \
	   echo "mode: replace"; \
	   if grep -qE '^(x|undriven|full_case|parallel_case) ' $$(EQ_DIR_$(1))/in/ref.findings; \
	   then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	   echo "coarse_cells: true"; \
	   echo "clock: $$(call eq_quoted,$$(EQ_CLOCKS_$(1)))"; \
	   if [ $$(words $$(EQ_CLOCKS_$(1))) -gt 1 ]; then echo "control_rule: off"; fi; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	   echo "threads: $(TOOL_THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; \
	 } > $$(EQ_DIR_$(1))/job.yaml; \
	cd `readlink -f $$(EQ_DIR_$(1))` && $(EQCHECK) --config job.yaml > verdict.txt 2>&1; \
	status=$$$$?; grep -a -h 'Verdict' verdict.txt || tail -n 20 verdict.txt; \
	test $$$$status -eq 0 && touch equivalent

.PHONY: eqcheck-$(1)
eqcheck-$(1): $$(EQ_DIR_$(1))/equivalent
endef

$(foreach level,fct_slice fct_top,$(eval $(call eqcheck_level,$(level))))

# the names the rest of the project uses
.PHONY: equivalence-fct_slice equivalence-fct_top
equivalence-fct_slice: eqcheck-fct_slice
equivalence-fct_top: eqcheck-fct_top
