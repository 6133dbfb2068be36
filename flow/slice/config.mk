# fct_slice, the hardened port slice

SLICE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR := $(abspath $(SLICE_DIR)/..)
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)
MACRO_DIR = $(PLATFORM_DIR)/lef
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

export PLATFORM = asap7
export DESIGN_NAME = fct_slice
export DESIGN_NICKNAME = fct_slice

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/fct_slice/synth/fct_slice.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/fct_slice.sdc

# libraries
# LVT comes first: it gives the flops, the clock buffers and the taps.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(MACRO_DIR)/fakeram_256x128.lef $(MACRO_DIR)/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeram_256x128.lib $(MACRO_LIB_DIR)/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner serves only the slice's timing view for the top
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform assigns this list after us, hence override. The
# platform's pattern *xp*_ASAP7* would also bar the kit's hold cells HB1xp67 to HB4xp67, which
# give up to 35 ps at FF for the area of a BUFx4 (20 ps), so the other *xp* cells are named one
# by one from the kit's LEF. Only HB3xp67 and HB4xp67 are free: with HB1xp67 free as well the
# repair also sized 235 of the output port buffers down to it, whose weak drive then took the
# top's repair to 3,022 buffers on the lane links (doc/plan.rst, "Hold cells").
XP_CELLS = $(sort $(shell sed -n 's/^MACRO \(.*xp[^_]*\)_ASAP7_75t_R$$/\1_ASAP7*/p' \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef | grep -v '^HB[34]'))
override export DONT_USE_CELLS = *x1p*_ASAP7* $(XP_CELLS) ICG* DFFHQx4* DFFLQx4*

# timing repair
# The hold margin is the layout timer's optimism at FF: on the routed slice of release 1.1,
# sign-off's hold slack (routed, its own extraction) read at most 11.5 ps less than the
# layout timer's at global route, over the 2,865 endpoints within 30 ps of the margin
# (runs/2026-12-23-hold.rst). The margin covers it, on top of the SDC's 8 ps uncertainty.
# The setup margin keeps the repairs from sizing cells on met paths down to the layout timer's
# zero: at release 1.4 the repair before detailed routing took the worst ends of both levels
# from SLVT to LVT or RVT, and the top's worst end then read 24 ps less at routing than the
# repair's estimate (runs/2026-12-24-release-1.4.2.rst). 30 ps covers that gap.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 12

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# floorplan
# The core is sized from the routed slice's content (doc/plan.rst, "Outline"): at 888 ps the
# synthesized cells grow by 25.8% to routing (2,270.1 um2 routed for 1,804.3 synthesized, in
# runs/2026-12-24-release-2.0.rst) and taps take 0.45% of the core. The sizing aims 0.3 points
# under the 53% target, for the spread of hold and timing repair from run to run. The height
# is the least on the row grid at which the top region, in a 3:1 strip around four slices,
# holds its synthesized content at 53% or less: 506 rows, 136.62 um (51.9%; 505 rows give 53.2%).
export SLICE_CORE_HEIGHT = 136.62
export UTILIZATION_TARGET = 53
export UTILIZATION_SIZING = 52.7
export SLICE_CELL_GROWTH = 25.8
export SLICE_TAP_SHARE = 0.45
export MACRO_PIN_HALO_MASTERS = fakeram*
export MACRO_PIN_HALO = 6.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
# intent, also held by the floorplan check: macro, orientation, side its pins face
export MACRO_PLAN = *u_interval_ram0* MY east *u_interval_ram1* R0 west *u_stamp_ram* R0 west
export PIN_SIDES = desc_in* west rec_out* west desc_out* east rec_in* east clk south rst_n south scan_* south
# The floorplan check expects the placed cells to grow by this much to routing (2,168.0 um2
# placed, 2,270.1 um2 routed at 888 ps, runs/2026-12-24-release-2.0.rst), and fails a placed
# slice that would then route above the target.
export UTILIZATION_ROUTE_GROWTH = 4.7
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export TAP_DISTANCE = 25

# straps as width, spacing, pitch and offset in um; the pins keep clear of them
export PDN_M5_STRAPS = 0.120 0.072 5.400 1.350
export PDN_M6_STRAPS = 0.288 0.096 5.400 2.700
export PDN_SRAM_M5_STRAPS = 0.120 0.072 2.160 0.600
export RTL_DIR = $(PROJECT_DIR)/rtl
export SCAN_WRAPPERS = fct_sync fct_reset_sync
export SKIP_REPAIR_TIE_FANOUT = 0
export REMOVE_ABC_BUFFERS = 0

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
# Spare cells for a metal-only change of the merge, stamp or record logic (doc/plan.rst, "Spare
# cells"): a cluster on a 22 um checkerboard over the core, each of the cells below in LVT, as
# the logic around them, inputs on the cluster's tie cell. The flip-flop is clocked behind the
# slice's own-logic gate, which clocks the merge and stamp registers.
export SPARE_CLUSTER = INVx2 2 BUFx2 1 NAND2x1 1 NOR2x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 XNOR2x1 1 \
  HB3xp67 1 SDFHx1 1
export SPARE_VT = L
export SPARE_TIE = TIELOx1_ASAP7_75t_L L
export SPARE_PITCH = 22
export SPARE_PLAN_RADIUS = 24
export SPARE_CLUSTER_WIDTH = 3.0
export SPARE_MACRO_HALO = 6.5
export SPARE_CLOCK_GATE = *u_own_gate.u_icg
export SPARE_WEST_OF =
export SPARE_CHANNEL = 0
export SCAN_CHAIN_PORTS = 0 1
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_OUTPUT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_BALANCE = 1.05
export TNS_END_PERCENT = 100
# lane port buffers at their pins' height, past the interval SRAMs (flow/port_buffers.tcl)
export PORT_BUFFERS_AT_PINS = 1

# clock tree
# The tree is built of BUFx12 and estimated on M5, where it is routed. The SRAM clock pins are
# taken off the tree while it is built and hung on its leaves after, and the SDC is read again
# once the tree stands, so that the port budgets count from the registers' mean arrival.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_ARGS = -buf_list $(CTS_BUF_LIST) $(CTS_TOOL_ARGS)
export CLOCK_WIRE_LAYER = M5
export SRAM_MASTERS = fakeram*
# Each SRAM's clock tap (flow/cts_post.tcl): tree levels above its nearest leaf, fed through a
# buffer of its own beside the clock pin. Reasons in doc/plan.rst, "SRAM clocks".
export SRAM_CLOCK_TAP = *u_interval_ram0* 1 *u_interval_ram1* 1 *u_stamp_ram* 2
export SRAM_CLOCK_BUFFER = $(CTS_BUF_LIST)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_DIR)/cts_post.tcl
# The layout tool's hold repair holds to HOLD_SLACK_MARGIN alone, as at the top (doc/plan.rst,
# "Hold cells"): without it, 14 ends missing the margin at global route took 433 hold buffers.
export HOLD_REPAIR_TCL = $(PROJECT_DIR)/tools/hold_repair.tcl
# The repairs move no cell, so that the lane input buffers stay at their pins (doc/bus_plan.rst,
# "Channel links"): moved off a sagging rail, one stood 24 um inside and its link took a buffer.
export REPAIR_SKIP_CELL_MOVES = 1

# routing
# The lanes cross the slice on M6, which holds no cell pins.
export GRT_LAYER_ADJUSTMENTS = M6 0.15
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/global_route_pre.tcl
export SKIP_REPORT_METRICS = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
