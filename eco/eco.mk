# Release 1.4.1: the top's final stage is a metal-only change of release 1.4's routed top
#
# The base is the routed DEF of release 1.4's build (eco/base/fct_top.def.xz, written by that
# build's final stage at commit TOP_ECO_BASE_COMMIT), checked against its checksum before the
# change runs. flow/eco.tcl applies eco/patch.txt to the connections of existing cells and
# routes the nets that it touched; the flow's final report and GDS then follow as for a routed
# level, in a flow variant of their own. The final netlist, DEF and GDS and the base's chain
# list also go where the routed flow leaves them, for the checks and the hand-off.

TOP_ECO_BASE := $(PROJECT_DIR)/eco/base/fct_top.def.xz
TOP_ECO_BASE_COMMIT := e21c3ad
TOP_ECO_BASE_SHA256 := 9f2ed53768f5ff90ad8a9e188442cf48342ba5b615fc5130792d75725d34cb44
TOP_ECO_PATCH := $(PROJECT_DIR)/eco/patch.txt
# the scan chains as release 1.4's flow listed them, which the change leaves as they are
TOP_ECO_CHAINS := $(PROJECT_DIR)/eco/base/scan_chains.txt.xz
TOP_ECO_DIR := $(BUILD_DIR)/$(TOP_DESIGN)/eco
top_ECO_FLOW = $(top_FLOW) FLOW_VARIANT=eco
top_ECO_RESULTS = $(top_WORK)/results/asap7/$(TOP_DESIGN)/eco
top_BASE_FLOW = $(top_FLOW) FLOW_VARIANT=eco_base
top_BASE_RESULTS = $(top_WORK)/results/asap7/$(TOP_DESIGN)/eco_base
top_ECO_INPUTS = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/report_route.tcl \
  $(FLOW_DIR)/top/layer_rc.tcl $(TOP_ECO_PATCH) $(TOP_ECO_CHAINS) $(SLICE_VIEWS)/views.digest

# the base, as release 1.4 routed it
$(BUILD_DIR)/$(TOP_DESIGN)/eco_base.def: $(TOP_ECO_BASE)
	mkdir -p $(@D)
	xz -dc $< > $@.new
	echo "$(TOP_ECO_BASE_SHA256)  $@.new" | sha256sum -c --quiet \
	  || { echo "$(TOP_ECO_BASE) is not the routed top of release 1.4"; rm -f $@.new; exit 1; }
	mv $@.new $@

$(BUILD_DIR)/$(TOP_DESIGN)/final.digest: $(BUILD_DIR)/$(TOP_DESIGN)/eco_base.def FORCE
	$(call write_digest,$< $(top_ECO_INPUTS),final,$(top_CONFIG))

# The netlist of the new RTL is what sign-off compares the changed layout with (files.synth).
$(BUILD_DIR)/$(TOP_DESIGN)/final.odb: $(BUILD_DIR)/$(TOP_DESIGN)/final.digest $(SLICE_VIEWS)/fct_slice.lef \
    $(top_NETLIST)
	mkdir -p $(top_ECO_RESULTS)
	$(top_ECO_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE_DEF=$(BUILD_DIR)/$(TOP_DESIGN)/eco_base.def ECO_PATCH=$(TOP_ECO_PATCH) ECO_SDC=$(top_SDC)
	cp $(top_ECO_RESULTS)/6_1_fill.sdc $(top_ECO_RESULTS)/5_route.sdc
	$(top_ECO_FLOW) do-6_final.sdc do-6_report do-gds
	cp $(top_ECO_RESULTS)/6_final.def $(BUILD_DIR)/$(TOP_DESIGN)/final.def
	cp $(top_ECO_RESULTS)/6_final.gds $(BUILD_DIR)/$(TOP_DESIGN)/final.gds
	cp $(top_ECO_RESULTS)/6_final.odb $@
	$(top_ECO_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/report_route.tcl RUN_LOG_NAME_STEM=6_report_route \
	  REPORT=$(BUILD_DIR)/$(TOP_DESIGN)/final
	mkdir -p $(top_RESULTS)
	cp $(foreach file,6_final.v 6_final.def 6_final.odb 6_final.sdc 6_final.gds,$(top_ECO_RESULTS)/$(file)) $(top_RESULTS)/
	xz -dc $(TOP_ECO_CHAINS) > $(top_RESULTS)/scan_chains.txt

# The masks that changed: the base streamed the same way, and an XOR of the two GDS by layer
.PHONY: top-eco-xor
top-eco-xor: $(BUILD_DIR)/$(TOP_DESIGN)/final.odb
	mkdir -p $(top_BASE_RESULTS) $(TOP_ECO_DIR)
	$(top_BASE_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco_base \
	  ECO_BASE_DEF=$(BUILD_DIR)/$(TOP_DESIGN)/eco_base.def ECO_PATCH=none ECO_SDC=$(top_SDC)
	cp $(top_BASE_RESULTS)/6_1_fill.sdc $(top_BASE_RESULTS)/5_route.sdc
	$(top_BASE_FLOW) do-6_final.sdc do-6_report do-gds
	$(or $(PYTHON_EXE),python3) $(PROJECT_DIR)/scripts/gds_xor.py $(top_BASE_RESULTS)/6_final.gds \
	  $(BUILD_DIR)/$(TOP_DESIGN)/final.gds $(TOP_DESIGN) > $(TOP_ECO_DIR)/xor.txt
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
