# Layout stages of fct_slice and fct_top
#
# Each stage keeps a digest of what it reads (the previous stage's digest, its scripts and its
# part of the level's config.mk) and runs again only when that digest changes, whatever the
# files' dates. Databases and DEF of each stage land in build/<design>/.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build

include $(PROJECT_DIR)/tools/flow.mk

SLICE_DESIGN := fct_slice
TOP_DESIGN := fct_top

# stock flow steps of each stage
FLOORPLAN_STEPS := do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
PLACE_STEPS := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
  do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
CTS_STEPS := do-4_1_cts do-4_cts
ROUTE_STEPS := do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FINAL_STEPS := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Digest of a stage's inputs: $(1) files, $(2) section of config.mk, $(3) config.mk.
# The digest file is rewritten only when its content changes.
define write_digest
	@mkdir -p $(@D)
	@{ cd $(PROJECT_DIR) && sha256sum $(1:$(PROJECT_DIR)/%=%); \
	  awk -v want='$(2)' 'BEGIN { part = "common" } /^# (floorplan|placement|clock tree|routing|final)$$/ { part = substr($$0, 3) } part == want' $(3); \
	  echo '$(DIGEST_EXTRA)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Stages of one level: $(1) level (slice, top), $(2) design
define level_stages
$(1)_CONFIG := $(FLOW_DIR)/$(1)/config.mk
$(1)_WORK := $(BUILD_DIR)/$(2)/work
$(1)_RESULTS := $$($(1)_WORK)/results/asap7/$(2)/base
$(1)_NETLIST ?= $(BUILD_DIR)/$(2)/synth/$(2).v
$(1)_SDC ?= $(PROJECT_DIR)/constraints/$(2).sdc
$(1)_FLOW = $(PNR_FLOW) DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_WORK) \
  SYNTH_NETLIST_FILES=$$($(1)_NETLIST) SDC_FILE=$$($(1)_SDC) CONSTRAINTS_SDC=$$($(1)_SDC) $$($(1)_SETTINGS)

# import
$(BUILD_DIR)/$(2)/import.digest: $$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_IMPORT_INPUTS) FORCE
	$$(call write_digest,$$($(1)_NETLIST) $$($(1)_SDC) $(PROJECT_DIR)/tools/flow.mk $$($(1)_IMPORT_INPUTS),common,$$($(1)_CONFIG))
$(BUILD_DIR)/$(2)/import.odb: $(BUILD_DIR)/$(2)/import.digest $$($(1)_IMPORT_VIEWS)
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) do-1_synth
	cp $$($(1)_RESULTS)/1_synth.odb $$@

# floorplan
$(BUILD_DIR)/$(2)/floorplan.digest: $(BUILD_DIR)/$(2)/import.digest FORCE
	$$(call write_digest,$$< $$($(1)_FLOORPLAN_INPUTS),floorplan,$$($(1)_CONFIG))
$(BUILD_DIR)/$(2)/floorplan.odb: $(BUILD_DIR)/$(2)/floorplan.digest $(BUILD_DIR)/$(2)/import.odb
	$$($(1)_FLOW) $(FLOORPLAN_STEPS)
	cp $$($(1)_RESULTS)/2_floorplan.odb $$@
	$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=2_def STAGE_DB=$$@

# placement
$(BUILD_DIR)/$(2)/place.digest: $(BUILD_DIR)/$(2)/floorplan.digest FORCE
	$$(call write_digest,$$< $$($(1)_PLACE_INPUTS),placement,$$($(1)_CONFIG))
$(BUILD_DIR)/$(2)/place.odb: $(BUILD_DIR)/$(2)/place.digest $(BUILD_DIR)/$(2)/floorplan.odb
	$$($(1)_FLOW) $(PLACE_STEPS)
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$@
	$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=3_def STAGE_DB=$$@
	$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_report_dp \
	  STAGE_RESULT=3_5_place_dp.odb REPORT=$(BUILD_DIR)/$(2)/place_dp
	$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	  STAGE_RESULT=3_6_place_repair_timing.odb REPORT=$(BUILD_DIR)/$(2)/place

# clock tree and the timing repair after it
$(BUILD_DIR)/$(2)/cts.digest: $(BUILD_DIR)/$(2)/place.digest FORCE
	$$(call write_digest,$$< $$($(1)_CTS_INPUTS),clock tree,$$($(1)_CONFIG))
$(BUILD_DIR)/$(2)/cts.odb: $(BUILD_DIR)/$(2)/cts.digest $(BUILD_DIR)/$(2)/place.odb
	cp $(BUILD_DIR)/$(2)/place.odb $$($(1)_RESULTS)/3_place.odb
	$$($(1)_FLOW) $(CTS_STEPS)
	cp $$($(1)_RESULTS)/4_cts.odb $$@
	$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=4_def STAGE_DB=$$@

# global and detailed route, antenna repair and fill cells
$(BUILD_DIR)/$(2)/route.digest: $(BUILD_DIR)/$(2)/cts.digest FORCE
	$$(call write_digest,$$< $$($(1)_ROUTE_INPUTS),routing,$$($(1)_CONFIG))
$(BUILD_DIR)/$(2)/route.odb: $(BUILD_DIR)/$(2)/route.digest $(BUILD_DIR)/$(2)/cts.odb
	$$($(1)_FLOW) $(ROUTE_STEPS)
	cp $$($(1)_RESULTS)/5_route.odb $$@
	$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=5_def STAGE_DB=$$@

# picture and floorplan check of the placed level, in OpenROAD from the DEF
$(BUILD_DIR)/$(2)/place.png: $(BUILD_DIR)/$(2)/place.odb
	QT_QPA_PLATFORM=offscreen $$($(1)_FLOW) OPENROAD_EXE=$$(OPENROAD) run RUN_SCRIPT=$(FLOW_DIR)/picture.tcl \
	  RUN_LOG_NAME_STEM=3_picture STAGE_DEF=$(BUILD_DIR)/$(2)/place.def IMAGE=$$@
$(BUILD_DIR)/$(2)/final.png: $(BUILD_DIR)/$(2)/final.odb
	QT_QPA_PLATFORM=offscreen $$($(1)_FLOW) OPENROAD_EXE=$$(OPENROAD) run RUN_SCRIPT=$(FLOW_DIR)/picture.tcl \
	  RUN_LOG_NAME_STEM=6_picture STAGE_DEF=$(BUILD_DIR)/$(2)/final.def IMAGE=$$@ IMAGE_WIDTH=$$($(1)_IMAGE_WIDTH)

.PHONY: $(1)-import $(1)-floorplan $(1)-place $(1)-picture $(1)-check $(1)-cts $(1)-route $(1)-final \
  $(1)-final-picture
$(1)-import: $(BUILD_DIR)/$(2)/import.odb
$(1)-floorplan: $(BUILD_DIR)/$(2)/floorplan.odb
$(1)-place: $(BUILD_DIR)/$(2)/place.odb
$(1)-picture: $(BUILD_DIR)/$(2)/place.png
$(1)-cts: $(BUILD_DIR)/$(2)/cts.odb
$(1)-route: $(BUILD_DIR)/$(2)/route.odb
$(1)-final: $(BUILD_DIR)/$(2)/final.odb
$(1)-final-picture: $(BUILD_DIR)/$(2)/final.png
$(1)-check: $(BUILD_DIR)/$(2)/place.odb
	$$($(1)_FLOW) OPENROAD_EXE=$$(OPENROAD) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_check STAGE_DEF=$(BUILD_DIR)/$(2)/place.def PROJECT_DIR=$(PROJECT_DIR)
endef

define level_final
# final database, extraction, GDS and the routed figures
$(BUILD_DIR)/$(2)/final.digest: $(BUILD_DIR)/$(2)/route.digest FORCE
	$$(call write_digest,$$< $$($(1)_FINAL_INPUTS),final,$$($(1)_CONFIG))
$(BUILD_DIR)/$(2)/final.odb: $(BUILD_DIR)/$(2)/final.digest $(BUILD_DIR)/$(2)/route.odb
	$$($(1)_FLOW) $(FINAL_STEPS)
	cp $$($(1)_RESULTS)/6_final.def $(BUILD_DIR)/$(2)/final.def
	cp $$($(1)_RESULTS)/6_final.gds $(BUILD_DIR)/$(2)/final.gds
	cp $$($(1)_RESULTS)/6_final.odb $$@
	$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/report_route.tcl RUN_LOG_NAME_STEM=6_report_route \
	  REPORT=$(BUILD_DIR)/$(2)/final
endef

OPENROAD ?= openroad

# Slice views for the top from the routed slice: a timing model of each corner, each written in
# a session of its own, the LEF abstract and the GDS
SLICE_VIEWS := $(BUILD_DIR)/$(SLICE_DESIGN)/views
SLICE_VIEW_CORNERS := slow typ fast

# The views are timed on the parasitics that sign-off extracts (the kit's rules, in OpenROAD),
# so that the top sees the slice as sign-off and the flat timing do. The outputs' tables are then
# set to OpenSTA's figures on the routed slice at each of their load points.
$(SLICE_VIEWS)/views.digest: $(BUILD_DIR)/$(SLICE_DESIGN)/final.digest FORCE
	$(call write_digest,$< $(FLOW_DIR)/abstract.tcl $(PROJECT_DIR)/scripts/handoff_extract.tcl $(PROJECT_DIR)/scripts/view_tables.tcl,final,$(slice_CONFIG))
$(SLICE_VIEWS)/fct_slice.lef: $(SLICE_VIEWS)/views.digest $(BUILD_DIR)/$(SLICE_DESIGN)/final.odb
	mkdir -p $(SLICE_VIEWS)
	HANDOFF_LEFS="$(CHECK_CELL_LEFS)" LEVEL_DEF=$(BUILD_DIR)/$(SLICE_DESIGN)/final.def RC_SCRIPT=$(CHECK_RC_SCRIPT) \
	  RCX_RULES=$(CHECK_RCX_RULES) OUT_SPEF=$(SLICE_VIEWS)/fct_slice.spef \
	  $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/scripts/handoff_extract.tcl \
	  > $(SLICE_VIEWS)/extract.log 2>&1 || { tail -n 20 $(SLICE_VIEWS)/extract.log; exit 1; }
	for corner in $(SLICE_VIEW_CORNERS); do \
	  $(slice_FLOW) CORNERS=$$corner run RUN_SCRIPT=$(FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    STAGE_DB=$(BUILD_DIR)/$(SLICE_DESIGN)/final.odb VIEW_DIR=$(SLICE_VIEWS) VIEW_SPEF=$(SLICE_VIEWS)/fct_slice.spef || exit 1; \
	done
	$(foreach corner,SS TT FF,CHECK_LEFS="$(CHECK_CELL_LEFS)" CHECK_LIBERTY="$(call check_liberty,$(corner))" \
	  SLICE_DEF=$(BUILD_DIR)/$(SLICE_DESIGN)/final.def SLICE_SDC=$(PROJECT_DIR)/constraints/fct_slice.sdc \
	  SLICE_SPEF=$(SLICE_VIEWS)/fct_slice.spef CHECK_WORK=$(SLICE_VIEWS) VIEW_LIB=$(SLICE_VIEWS)/fct_slice_$(call view_corner,$(corner)).lib \
	  $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/scripts/view_tables.tcl \
	  > $(SLICE_VIEWS)/tables_$(corner).log 2>&1 || { tail -n 20 $(SLICE_VIEWS)/tables_$(corner).log; exit 1; }; \
	  grep '^Set ' $(SLICE_VIEWS)/tables_$(corner).log;)
	cp $(BUILD_DIR)/$(SLICE_DESIGN)/final.gds $(SLICE_VIEWS)/fct_slice.gds

.PHONY: slice-views
slice-views: $(SLICE_VIEWS)/fct_slice.lef

# static drop of the placed slice's grid
.PHONY: slice-ir
slice-ir: $(BUILD_DIR)/$(SLICE_DESIGN)/place.odb
	$(slice_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/slice/ir.tcl RUN_LOG_NAME_STEM=3_ir

slice_FLOORPLAN_INPUTS = $(addprefix $(FLOW_DIR)/,slice/floorplan.tcl slice/pins.tcl pin_tracks.tcl slice/macros.tcl macro_rows.tcl macro_tracks.tcl \
  tapcell.tcl slice/pdn.tcl scan_swap.tcl)
slice_PLACE_INPUTS = $(addprefix $(FLOW_DIR)/,global_place_post.tcl spares.tcl scan_stitch.tcl port_buffers.tcl)
slice_CTS_INPUTS = $(addprefix $(FLOW_DIR)/,cts_pre.tcl cts_post.tcl slice/cts_post.tcl scan_order.tcl) \
  $(PROJECT_DIR)/tools/hold_repair.tcl
slice_ROUTE_INPUTS = $(FLOW_DIR)/global_route_pre.tcl $(FLOW_DIR)/slice/global_route_pre.tcl \
  $(PROJECT_DIR)/tools/hold_repair.tcl
slice_FINAL_INPUTS = $(FLOW_DIR)/report_route.tcl
slice_IMAGE_WIDTH = 400
top_IMPORT_INPUTS = $(SLICE_VIEWS)/views.digest
top_IMPORT_VIEWS = $(SLICE_VIEWS)/fct_slice.lef
top_SETTINGS = SLICE_VIEWS=$(SLICE_VIEWS)
top_FLOORPLAN_INPUTS = $(addprefix $(FLOW_DIR)/,top/floorplan.tcl top/pins.tcl pin_tracks.tcl top/macros.tcl macro_rows.tcl macro_tracks.tcl \
  tapcell.tcl top/pdn.tcl scan_swap.tcl)
top_PLACE_INPUTS = $(addprefix $(FLOW_DIR)/,global_place_post.tcl spares.tcl scan_stitch.tcl port_buffers.tcl)
top_CTS_INPUTS = $(addprefix $(FLOW_DIR)/,cts_pre.tcl cts_post.tcl top/cts_post.tcl scan_order.tcl) \
  $(PROJECT_DIR)/tools/hold_repair.tcl
top_ROUTE_INPUTS = $(FLOW_DIR)/global_route_pre.tcl $(FLOW_DIR)/top/global_route_pre.tcl \
  $(PROJECT_DIR)/tools/noise_cures.tcl $(PROJECT_DIR)/tools/hold_repair.tcl
top_FINAL_INPUTS = $(FLOW_DIR)/report_route.tcl $(FLOW_DIR)/top/layer_rc.tcl
top_IMAGE_WIDTH = 1200

$(eval $(call level_stages,slice,$(SLICE_DESIGN)))
$(eval $(call level_stages,top,$(TOP_DESIGN)))
$(eval $(call level_final,slice,$(SLICE_DESIGN)))
$(eval $(call level_final,top,$(TOP_DESIGN)))

# The top that ships, which the reports below read
SHIPPED_TOP_DIR := $(BUILD_DIR)/$(TOP_DESIGN)
shipped_top_FLOW = $(top_FLOW)
SHIPPED_TOP_GOAL := top-final

# The floorplan check must fail on each bad input of tests/cases, and for the planned reason.
# An entry names the level, the case and the start of the line that must fail.
CHECK_CASES := slice:slice_pin_north:pin.sides slice:slice_flops_upsized:utilization \
  top:top_wide_channel:channel.u_slice3

# CHECK_LEVELS narrows the cases to some levels. The top's placement needs the routed slice.
CHECK_LEVELS ?= slice top

.PHONY: check-floorplan-cases
check-floorplan-cases: $(foreach level,$(CHECK_LEVELS),$(BUILD_DIR)/fct_$(level)/place.odb)
	@for entry in $(CHECK_CASES); do \
	  level=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; reason=$${rest#*:}; \
	  case " $(CHECK_LEVELS) " in *" $$level "*) ;; *) continue ;; esac; \
	  design=$$([ $$level = slice ] && echo $(SLICE_DESIGN) || echo $(TOP_DESIGN)); \
	  flow=$$([ $$level = slice ] && echo '$(slice_FLOW)' || echo '$(top_FLOW)'); \
	  mkdir -p $(BUILD_DIR)/$$design/cases; def=$(BUILD_DIR)/$$design/cases/$$case.def; \
	  $$flow OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/$$case.tcl \
	    RUN_LOG_NAME_STEM=case_$$case STAGE_DEF=$(BUILD_DIR)/$$design/place.def CASE_DEF=$$def > /dev/null || exit 1; \
	  if $$flow OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_$$case STAGE_DEF=$$def PROJECT_DIR=$(PROJECT_DIR) > $$def.log 2>&1; then \
	    echo "$$case: the floorplan check passed a bad input"; exit 1; \
	  elif grep -q "^FAIL $$reason" $$def.log; then \
	    echo "$$case: failed as planned"; grep "^FAIL" $$def.log; \
	  else \
	    echo "$$case: failed for another reason"; grep "^FAIL" $$def.log; exit 1; \
	  fi; \
	done

# Record FIFO placement and the FIFO to arbiter paths of the routed top, for the bus plan
.PHONY: top-record-report
top-record-report: $(SHIPPED_TOP_DIR)/final.odb
	$(shipped_top_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/report_records.tcl RUN_LOG_NAME_STEM=6_report_records \
	  REPORT=$(SHIPPED_TOP_DIR)/records

# Bus figures of the routed top (lanes, lane ends, north pins, corridor nets, tie cells), for the bus plan.
# The report fails on a channel link with more than LINK_MAX_UM of wire or LINK_MAX_BUFFERS
# buffers, or with a buffer outside the channel between its two slices (doc/bus_plan.rst,
# "Channel links").
LINK_MAX_UM := 25
LINK_MAX_BUFFERS := 1
BUS_LIMITS = LINK_MAX_UM=$(LINK_MAX_UM) LINK_MAX_BUFFERS=$(LINK_MAX_BUFFERS)
.PHONY: top-bus-report
top-bus-report: $(SHIPPED_TOP_DIR)/final.odb
	$(shipped_top_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/report_buses.tcl RUN_LOG_NAME_STEM=6_report_buses \
	  REPORT=$(SHIPPED_TOP_DIR)/buses $(BUS_LIMITS)

# The bus report must fail on each bad input of tests/cases, on the planned line: a case and the
# start of the FAIL line that it must give.
BUS_CASES := top_link_detour:link.length top_link_buffer_far:link.place
.PHONY: check-bus-cases
check-bus-cases: $(SHIPPED_TOP_DIR)/final.odb
	@mkdir -p $(SHIPPED_TOP_DIR)/cases
	@for entry in $(BUS_CASES); do \
	  case=$${entry%%:*}; reason=$${entry#*:}; db=$(SHIPPED_TOP_DIR)/cases/$$case.odb; \
	  $(shipped_top_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/$$case.tcl RUN_LOG_NAME_STEM=case_$$case \
	    STAGE_DB=$(SHIPPED_TOP_DIR)/final.odb CASE_DB=$$db > $$db.case.log 2>&1 \
	    || { tail -n 20 $$db.case.log; exit 1; }; \
	  if $(shipped_top_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/report_buses.tcl RUN_LOG_NAME_STEM=case_buses_$$case \
	    REPORT=$(SHIPPED_TOP_DIR)/cases/$$case.buses BUS_CASE_DB=$$db $(BUS_LIMITS) > $$db.log 2>&1; then \
	    echo "$$case: the bus report passed a bad input"; exit 1; \
	  elif grep -q "^  FAIL $$reason" $(SHIPPED_TOP_DIR)/cases/$$case.buses.txt; then \
	    echo "$$case: failed as planned"; grep "^  FAIL" $(SHIPPED_TOP_DIR)/cases/$$case.buses.txt; \
	  else \
	    echo "$$case: failed for another reason"; tail -n 5 $$db.log; exit 1; \
	  fi; \
	done

# The global-route repair's buffers of the routed top by class of net: those of the repair against
# switching neighbours and those of the limits, as the routing stage listed them
.PHONY: top-cure-report
top-cure-report: $(BUILD_DIR)/$(TOP_DESIGN)/final.odb
	$(top_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/report_cures.tcl RUN_LOG_NAME_STEM=6_report_cures \
	  BUFFER_LIST=$(top_RESULTS)/5_1_grt.cures.txt REPORT=$(BUILD_DIR)/$(TOP_DESIGN)/cures
	$(top_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/report_cures.tcl RUN_LOG_NAME_STEM=6_report_limits \
	  BUFFER_LIST=$(top_RESULTS)/5_1_grt.limits.txt REPORT=$(BUILD_DIR)/$(TOP_DESIGN)/limits

# Where the hold buffers of each routed level stand
.PHONY: slice-hold-report top-hold-report
slice-hold-report: $(BUILD_DIR)/$(SLICE_DESIGN)/final.odb
	$(slice_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/report_hold.tcl RUN_LOG_NAME_STEM=6_report_hold \
	  REPORT=$(BUILD_DIR)/$(SLICE_DESIGN)/hold
top-hold-report: $(BUILD_DIR)/$(TOP_DESIGN)/final.odb
	$(top_FLOW) run RUN_SCRIPT=$(FLOW_DIR)/report_hold.tcl RUN_LOG_NAME_STEM=6_report_hold \
	  REPORT=$(BUILD_DIR)/$(TOP_DESIGN)/hold
