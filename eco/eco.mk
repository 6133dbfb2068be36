# Release 1.4.1: a metal-only change of release 1.4's routed top
#
# The base is the top that the flow builds from the frozen sources, and its routed DEF must
# carry release 1.4's sha256 before the change runs. The change's RTL and testbench are patches,
# applied to copies in build/eco; synthesis of the patched RTL gives the netlist that sign-off
# compares the changed layout with. flow/eco.tcl applies eco/patch.txt to the connections of
# existing cells and routes the nets that it touched; the flow's final report and GDS then
# follow in a flow variant of their own. The changed top stands in build/fct_top_eco, and it is
# the top that the checks, the reports and the hand-off read.

TOP_ECO_BASE_SHA256 := 9f2ed53768f5ff90ad8a9e188442cf48342ba5b615fc5130792d75725d34cb44
TOP_ECO_PATCH := $(PROJECT_DIR)/eco/patch.txt
TOP_ECO_DIR := $(BUILD_DIR)/$(TOP_DESIGN)_eco
top_ECO_FLOW = $(top_FLOW) FLOW_VARIANT=eco
top_ECO_RESULTS = $(top_WORK)/results/asap7/$(TOP_DESIGN)/eco
top_BASE_FLOW = $(top_FLOW) FLOW_VARIANT=eco_base
top_BASE_RESULTS = $(top_WORK)/results/asap7/$(TOP_DESIGN)/eco_base
top_ECO_INPUTS = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/report_route.tcl \
  $(FLOW_DIR)/top/layer_rc.tcl $(TOP_ECO_PATCH) $(SLICE_VIEWS)/views.digest

# Patched sources
#
# Copies of rtl/ and tb/ with the change's patches applied. A patch that does not apply exactly
# (no fuzz) stops make. --forward keeps patch from taking a patch that is already in the sources
# as reversed and undoing it, which --batch alone would do.
ECO_SOURCES := $(BUILD_DIR)/eco
ECO_RTL := $(ECO_SOURCES)/rtl
ECO_TB := $(ECO_SOURCES)/tb
ECO_SOURCE_PATCHES := $(PROJECT_DIR)/eco/rtl.patch $(PROJECT_DIR)/eco/tb.patch

$(ECO_SOURCES)/sources.digest: FORCE
	$(call write_digest,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/tb/*.sv $(PROJECT_DIR)/tb/cells/*.sv)) \
	  $(ECO_SOURCE_PATCHES),none,/dev/null)

$(ECO_SOURCES)/applied: $(ECO_SOURCES)/sources.digest
	rm -rf $@ $(ECO_RTL) $(ECO_TB)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(ECO_SOURCES)/
	chmod -R u+w $(ECO_RTL) $(ECO_TB)
	for patch in $(ECO_SOURCE_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 -F 0 --batch --forward --no-backup-if-mismatch < $$patch \
	    || { echo "$$patch does not apply to rtl/ and tb/"; exit 1; }; \
	done
	touch $@

# every file of the copies comes with them
$(ECO_SOURCES)/%.sv: $(ECO_SOURCES)/applied ;

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

# the netlist of the patched RTL, which sign-off's equivalence check reads
$(eval $(call synth_level,$(TOP_DESIGN)_eco,$(TOP_DESIGN),$(ECO_RTL)))
$(BUILD)/$(TOP_DESIGN)_eco/synth/inputs.sha256: $(ECO_SOURCES)/applied
top_ECO_NETLIST := $(BUILD)/$(TOP_DESIGN)_eco/synth/$(TOP_DESIGN).v

# The base
#
# The routed top of the frozen sources must be release 1.4's, byte for byte.
$(BUILD_DIR)/$(TOP_DESIGN)/final.sha256: $(BUILD_DIR)/$(TOP_DESIGN)/final.odb
	cd $(BUILD_DIR)/$(TOP_DESIGN) && sha256sum final.def > $@.new
	@if grep -q '^$(TOP_ECO_BASE_SHA256) ' $@.new; then mv $@.new $@; \
	else echo "FAIL base: $(BUILD_DIR)/$(TOP_DESIGN)/final.def has sha256 $$(cut -d' ' -f1 $@.new)," \
	  "not release 1.4's $(TOP_ECO_BASE_SHA256)"; rm -f $@.new; exit 1; fi
	@echo "PASS base: the routed top is release 1.4's"

.PHONY: top-base-check
top-base-check: $(BUILD_DIR)/$(TOP_DESIGN)/final.sha256

# The change
$(TOP_ECO_DIR)/final.digest: $(BUILD_DIR)/$(TOP_DESIGN)/final.sha256 FORCE
	$(call write_digest,$< $(top_ECO_INPUTS),final,$(top_CONFIG))

$(TOP_ECO_DIR)/final.odb: $(TOP_ECO_DIR)/final.digest $(SLICE_VIEWS)/fct_slice.lef
	mkdir -p $(top_ECO_RESULTS)
	$(top_ECO_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE_DEF=$(BUILD_DIR)/$(TOP_DESIGN)/final.def ECO_PATCH=$(TOP_ECO_PATCH) ECO_SDC=$(top_SDC)
	cp $(top_ECO_RESULTS)/6_1_fill.sdc $(top_ECO_RESULTS)/5_route.sdc
	$(top_ECO_FLOW) do-6_final.sdc do-6_report do-gds
	cp $(top_ECO_RESULTS)/6_final.def $(TOP_ECO_DIR)/final.def
	cp $(top_ECO_RESULTS)/6_final.gds $(TOP_ECO_DIR)/final.gds
	cp $(top_ECO_RESULTS)/6_final.v $(TOP_ECO_DIR)/final.v
	cp $(top_ECO_RESULTS)/6_final.odb $@
	$(top_ECO_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/report_route.tcl RUN_LOG_NAME_STEM=6_report_route \
	  REPORT=$(TOP_ECO_DIR)/final

.PHONY: top-eco
top-eco: $(TOP_ECO_DIR)/final.odb $(top_ECO_NETLIST) $(ECO_SOURCES)/applied

# Sign-off of the change, with the base's run beside it
.PHONY: signoff-top-eco
signoff-top-eco: top-eco
	$(SIGNOFF) run signoff/fct_top_eco.toml -j $(SIGNOFF_CORES)

# The reports, the own checks and the hand-off read the changed top, its netlists, the patched
# sources and the change's sign-off configuration. The chains are the base's, which the change
# leaves as they are.
SHIPPED_TOP_DIR := $(TOP_ECO_DIR)
shipped_top_FLOW = $(top_ECO_FLOW)
SHIPPED_TOP_GOAL := top-eco
CHECK_TOP_DIR := $(TOP_ECO_DIR)
CHECK_RTL_DIR := $(ECO_RTL)
CHECK_TB_DIR := $(ECO_TB)
CHECK_TOP_CONFIG := $(PROJECT_DIR)/signoff/fct_top_eco.toml
CHECK_SOURCES := $(ECO_SOURCES)/applied
GATE_TOP_SYNTH := $(PROJECT_DIR)/$(top_ECO_NETLIST)
GATE_TOP_FINAL := $(TOP_ECO_DIR)/final.v
HANDOFF_TOP_DIR = $(HANDOFF_FROM)/$(TOP_DESIGN)_eco
HANDOFF_TOP_NETLIST = $(HANDOFF_TOP_DIR)/final.v

# The masks that changed: the base streamed the same way, and an XOR of the two GDS by layer
.PHONY: top-eco-xor
top-eco-xor: $(TOP_ECO_DIR)/final.odb
	mkdir -p $(top_BASE_RESULTS)
	$(top_BASE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco_base \
	  ECO_BASE_DEF=$(BUILD_DIR)/$(TOP_DESIGN)/final.def ECO_PATCH=none ECO_SDC=$(top_SDC)
	cp $(top_BASE_RESULTS)/6_1_fill.sdc $(top_BASE_RESULTS)/5_route.sdc
	$(top_BASE_FLOW) do-6_final.sdc do-6_report do-gds
	$(or $(PYTHON_EXE),python3) $(PROJECT_DIR)/scripts/gds_xor.py $(top_BASE_RESULTS)/6_final.gds \
	  $(TOP_ECO_DIR)/final.gds $(TOP_DESIGN) > $(TOP_ECO_DIR)/xor.txt
	cat $(TOP_ECO_DIR)/xor.txt

# The notes' figures: paths through the new nets at SS and FF in the flat timing, and the XOR
FLAT_REPORT_NETS := eco_done_11 eco_done_12
checks: top-eco-xor

# The slices are not part of the change: their routed DEF, GDS (time stamps aside) and the views
# for the top must equal release 1.4's, whose checksums eco/base/slice.sha256 lists.
TOP_ECO_SLICE_SUMS := $(PROJECT_DIR)/eco/base/slice.sha256
.PHONY: check-slice-unchanged
check-slice-unchanged: $(BUILD_DIR)/$(SLICE_DESIGN)/final.odb $(SLICE_VIEWS)/fct_slice.lef
	@mkdir -p $(TOP_ECO_DIR)
	@{ cd $(BUILD_DIR)/$(SLICE_DESIGN) && sha256sum final.def views/fct_slice.lef views/fct_slice_slow.lib \
	    views/fct_slice_typ.lib views/fct_slice_fast.lib; \
	  $(or $(PYTHON_EXE),python3) $(PROJECT_DIR)/scripts/gds_digest.py final.gds | sed 's/final.gds$$/final.gds (time stamps cleared)/'; } \
	  > $(TOP_ECO_DIR)/slice.sha256 || exit 1
	@if diff $(TOP_ECO_SLICE_SUMS) $(TOP_ECO_DIR)/slice.sha256; then \
	  echo "PASS slice: routed DEF, GDS and views equal release 1.4's"; \
	else echo "FAIL slice: differs from release 1.4 (lines above)"; exit 1; fi
checks: check-slice-unchanged

# bad input: release 1.4's list with the routed DEF's digest altered must fail the comparison
.PHONY: check-slice-unchanged-case
check-slice-unchanged-case:
	@if $(MAKE) --no-print-directory check-slice-unchanged \
	    TOP_ECO_SLICE_SUMS=$(PROJECT_DIR)/tests/cases/slice_sums_changed.sha256 > $(TOP_ECO_DIR)/slice_case.log 2>&1; then \
	  echo "slice_sums_changed: the comparison passed a bad input"; exit 1; \
	elif grep -q '^FAIL slice' $(TOP_ECO_DIR)/slice_case.log; then \
	  echo "slice_sums_changed: failed as planned"; \
	else echo "slice_sums_changed: failed for another reason"; cat $(TOP_ECO_DIR)/slice_case.log; exit 1; fi
checks: check-slice-unchanged-case

# The slice's hand-off files against release 1.4's (eco/base/slice_handoff.sha256): the GDS
# with its time stamps cleared and the SPEF without its date line, the others byte for byte
.PHONY: handoff-slice-unchanged
handoff-slice-unchanged:
	@mkdir -p $(TOP_ECO_DIR)
	@cd $(HANDOFF)/$(SLICE_DESIGN) && for file in $$(sed 's/^[0-9a-f]*  //; s/ (.*//' $(PROJECT_DIR)/eco/base/slice_handoff.sha256); do \
	  case $$file in \
	    *.gds) $(or $(PYTHON_EXE),python3) $(PROJECT_DIR)/scripts/gds_digest.py $$file | sed 's/$$/ (time stamps cleared)/' ;; \
	    *.spef) echo "$$(grep -v '^\*DATE' $$file | sha256sum | cut -d' ' -f1)  $$file (without its date)" ;; \
	    *) sha256sum $$file ;; \
	  esac; \
	done > $(TOP_ECO_DIR)/slice_handoff.sha256 || exit 1
	@if diff $(PROJECT_DIR)/eco/base/slice_handoff.sha256 $(TOP_ECO_DIR)/slice_handoff.sha256; then \
	  echo "PASS slice hand-off: $$(wc -l < $(TOP_ECO_DIR)/slice_handoff.sha256) files equal release 1.4's"; \
	else echo "FAIL slice hand-off: differs from release 1.4 (lines above)"; exit 1; fi
handoff-checks: handoff-slice-unchanged
