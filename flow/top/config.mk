# fct_top, the top region and the four slices

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR := $(abspath $(TOP_DIR)/..)
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
MACRO_DIR = $(PLATFORM_DIR)/lef
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLICE_VIEWS ?= $(PROJECT_DIR)/build/fct_slice/views

export PLATFORM = asap7
export DESIGN_NAME = fct_top
export DESIGN_NICKNAME = fct_top

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/fct_top/synth/fct_top.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/fct_top.sdc

# libraries
# LVT comes first: it gives the flops, the clock buffers and the taps.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(MACRO_DIR)/fakeram_256x128.lef $(MACRO_DIR)/fakeram7_256x32.lef $(SLICE_VIEWS)/fct_slice.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeram_256x128.lib $(MACRO_LIB_DIR)/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/fct_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/fct_slice_fast.lib

# DFFHQx4 has no scan twin. The platform assigns this list after us, hence override. The
# platform's pattern *xp*_ASAP7* would also bar the kit's hold cells HB1xp67 to HB4xp67, which
# give up to 35 ps at FF for the area of a BUFx4 (20 ps), so the other *xp* cells are named one
# by one from the kit's LEF. Only HB3xp67 and HB4xp67 are free here: with all four the top's
# repair strung the smallest in chains (948 HB1xp67 of 1,222 hold cells, most in front of the
# ingress), and with these two it gives the same delay with 957 cells of the same area
# (doc/plan.rst, "Hold cells").
XP_CELLS = $(sort $(shell sed -n 's/^MACRO \(.*xp[^_]*\)_ASAP7_75t_R$$/\1_ASAP7*/p' \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef | grep -v '^HB[34]'))
override export DONT_USE_CELLS = *x1p*_ASAP7* $(XP_CELLS) ICG* DFFHQx4* DFFLQx4*

# timing repair
# The hold margin is the layout timer's optimism at FF: on the routed top of release 1.1,
# sign-off's hold slack (routed, its own extraction, the slice views) read at most 6.1 ps
# less than the layout timer's at global route, over the 4,400 endpoints within 30 ps of the
# margin (runs/2026-12-23-hold.rst). Since the hold repair pads no end beyond the margin
# (HOLD_REPAIR_TCL), the ends sit at the margin after global route: with 7 ps, sign-off read
# +3.1 ps on the ingress (run Y3, runs/2026-12-23-release-1.3.rst). 11 ps leaves about 7 ps
# at sign-off, on top of the SDC's 8 ps uncertainty.
# The setup margin keeps the repairs from sizing cells on met paths down to the layout timer's
# zero: at release 1.4 the repair before detailed routing took the worst ends of both levels
# from SLVT to LVT or RVT, and the top's worst end then read 24 ps less at routing than the
# repair's estimate (runs/2026-12-24-release-1.4.2.rst). 30 ps covers that gap.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 11

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# floorplan
# The strip's aspect sets the region's width (doc/plan.rst, "Outline"). At 57% of its
# synthesized cells and SRAMs the region overflowed over the table SRAM; the outline stops
# when the region would hold more than 53%.
export TOP_ASPECT = 3.0
export TOP_REGION_UTILIZATION_MAX = 53
export CHANNEL_MAX = 12.0
export CORRIDOR_HEIGHT = 12.0
export MACRO_PIN_HALO_MASTERS = fakeram*
export MACRO_PIN_HALO = 3.5
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
# intent, also held by the floorplan check: macro, orientation, side its pins face (- for
# the slices, whose lanes face both ways)
export MACRO_PLAN = u_slice0 R0 - u_slice1 R0 - u_slice2 R0 - u_slice3 R0 - \
  *u_collective_ram* MY east *u_message_histogram_ram* R0 west *u_collective_histogram_ram* MY east
export PIN_SIDES = desc* west done_* north exp_* north apb_* south scan_* south clk south rst_n south \
  pclk south presetn south
export CHANNEL_ROW = u_slice*
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export TAP_DISTANCE = 25

# straps as width, spacing, pitch and offset in um; the pins keep clear of them
export PDN_M5_STRAPS = 0.120 0.072 5.400 1.350
export PDN_M6_STRAPS = 0.288 0.096 5.400 2.700
export PDN_M7_STRAPS = 0.544 0.224 10.800 2.000
export PDN_M8_STRAPS = 1.600 1.000 21.600 4.000
export PDN_M9_STRAPS = 1.600 1.000 21.600 6.000
export PDN_SRAM_M5_STRAPS = 0.120 0.072 2.160 0.600
export RTL_DIR = $(PROJECT_DIR)/rtl
export SCAN_WRAPPERS = fct_sync fct_reset_sync

# placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
# Spare cells for a metal-only change of the table, done, export or APB logic (doc/plan.rst,
# "Spare cells"): a cluster on a 22 um checkerboard over the top region, west of u_slice0's
# channel, each of the cells below in LVT, inputs on the cluster's tie cell. The flip-flops are
# clocked behind the top's clock gate, which clocks the table, done and export registers. The
# metal revision's open tie cells move beside the ones that drive ID[7:0].
export SPARE_CLUSTER = INVx2 4 BUFx2 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 \
  XOR2x1 1 XNOR2x1 1 HB3xp67 1 SDFHx1 1
export SPARE_VT = L
export SPARE_TIE = TIELOx1_ASAP7_75t_L L
export SPARE_PITCH = 22
export SPARE_PLAN_RADIUS = 24
export SPARE_CLUSTER_WIDTH = 3.0
export SPARE_MACRO_HALO = 4.0
export SPARE_CLOCK_GATE = u_clock_gate.u_icg
export SPARE_WEST_OF = u_slice*
export SPARE_CHANNEL = 12.0
export REVISION_TIES = *u_revision.g_bit*
export SCAN_CHAIN_PORTS = 8 9
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_BALANCE = 1.05
export TNS_END_PERCENT = 100
# descriptor input buffers at their pins' height on the west edge (flow/port_buffers.tcl): at
# release 1.4 lane 3's buffer stood 49 um from its pin, and its port paths lost 32 to 37 ps
export PORT_BUFFERS_AT_PINS = 1

# clock tree
# As in the slice: a BUFx12 tree estimated on M5, the SRAM clock pins hung on its leaves after
# it is built, and the SDC read again before repair. The slices' clock pins stay on the tree,
# which allows for the insertion delay that their timing views give.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_ARGS = -buf_list $(CTS_BUF_LIST) $(CTS_TOOL_ARGS)
export CLOCK_WIRE_LAYER = M5
export SRAM_MASTERS = fakeram*
# SRAM clock taps and the slices' clock buffers (flow/cts_post.tcl); reasons in doc/plan.rst,
# "SRAM clocks", and doc/integration.rst, "Clock tree".
export SRAM_CLOCK_TAP = *u_collective_ram* 0 *histogram_ram* 1
export SRAM_CLOCK_BUFFER = $(CTS_BUF_LIST)
export MACRO_CLOCK_BUFFERS = u_slice* 1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
# Hold repair to HOLD_SLACK_MARGIN alone, after the tree and at global route (doc/plan.rst,
# "Hold cells").
export HOLD_REPAIR_TCL = $(PROJECT_DIR)/tools/hold_repair.tcl

# routing
# M6 holds no cell pins here either: it carries the region's long wires and the channels.
export GRT_LAYER_ADJUSTMENTS = M6 0.15
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route_pre.tcl
# The repair against switching neighbours stays on for asynchronous set and reset inputs and
# for wires over the slices alone (doc/bus_plan.rst, "Repair against switching neighbours").
export NOISE_CURE_CLASSES = reset slices
export NOISE_CURE_TCL = $(PROJECT_DIR)/tools/noise_cures.tcl
export SKIP_REPORT_METRICS = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/layer_rc.tcl

# final
# The top's GDS takes in the routed slice's cells and wires.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/fct_slice.gds
