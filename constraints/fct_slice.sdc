# fct_slice constraints (ps, fF)

# The place-and-route flow reads this file alone and leaves scan_en free, so
# that shift paths get hold repair. The mode files set timing_mode first.
if {![info exists timing_mode]} {
    set timing_mode flow
}

# clock
if {$timing_mode eq "shift"} {
    set clock_period 10000
} else {
    set clock_period 888
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
if {$timing_mode eq "func"} {
    # Functional operation holds scan_en low, so the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
    # Scan shift holds scan_en high, which forces both clock gates open.
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets
#
# The slice has no pins at the die edge, so its budgets are set here, counted
# from the mean clock arrival at the slice's registers. The same netlist sits
# in four positions, and every lane port is registered on the slice side. Two
# paths cross a slice edge through the channels.
#
#   station hop: output register of slice k, about 110 um of wire through the
#   slice edge and a 12 um channel, input register or clock gate of slice k+1
#
#   ingress: the top's ingress register (the armed lookup lies before it),
#   then the top region and a channel into the west lanes of u_slice0
#
# With P = 888 and U = 28 ps, an input budget I leaves the slice P - U - I
# behind its input pins, and an output budget O leaves it P - U - O ahead of
# its output pins. A hop between two slices that each just meet their budgets
# closes when
#
#   I + O >= P - U + channel + skew = 888 - 28 + 20 + 40 = 920 ps
#
# with 20 ps for the channel and its via stacks, and 40 ps for the clock skew
# between two slices (the top's tree and 5% OCV on its unshared branches).
#
# The longest input path in the slice is a lane valid or credit bit into a
# root clock gate: about 100 um of wire, the OR of the lane bits, the gate's
# 60 ps setup, and the latency of the gated tree, by which the gate is clocked
# earlier than the registers. That is about 330 ps. An output needs the
# register's clock-to-output (75 ps at SS) and at most about 100 um to the
# edge, about 200 ps with the derate.
#
#   I = 440  leaves 420 ps inside for the 330 ps input path
#   O = 620  leaves 240 ps inside for the 200 ps output path
#   I + O = 1060 >= 920, so a hop keeps 140 ps beyond both budgets
#
# At 941 ps the outputs had 660 ps, which at 888 ps leaves 200 ps inside, just the output
# path. The repair, which aims 30 ps beyond that, then took 431 of the 497 station flops to
# SLVT, and their fast clock-to-output made 406 hold buffers on the scan inputs that follow
# them on the chains (runs/2026-12-24-release-2.0.rst). 40 ps of the hop's spare time moves
# inside.
#
# The ingress path then has I - 40 = 400 ps from the clock at the top's
# ingress register to the pin of u_slice0, for about 240 um at most. The
# record leaving u_slice0 westward has O - 40 = 580 ps after the pin for the
# top's record FIFO bypass and arbiter up to the collective table address.
#
# The reset, scan_en and scan inputs come along the south corridor, up to
# 400 um (about 250 ps repeated), so the same I = 440 leaves the top 150 ps at
# its scan ports. The top's scan outputs have that 150 ps too, and scan_out
# takes 250 + 150 + 40 = 440 ps outside.
#
# In shift mode the top holds its scan ports to 5 ns, so the slice's scan
# ports take 5000 + 250 + 40, rounded to 5300 ps.
#
# For hold, a lane output may change no earlier than 36 ps after the slice's mean
# register arrival (minimum -36), which with the 8 ps hold uncertainty holds it to 44 ps
# at FF. That is the budget that every partition driving a lane input must give: the
# neighbouring slice, and the top's station into u_slice0. A lane input counts on 19 ps
# (minimum 19): 44 ps less the 24.7 ps that the flat timing of release 1.1 lost at FF
# between a driving slice's lane output and the receiving slice's registers on the worst
# hop (u_slice2's rec_out[11] into u_slice1, whose mean arrival is 9.5 ps later; the rest
# is on-chip variation on the branches that the two clock paths do not share). The
# derivation and its figures are in the integration notes (Lane hold budgets); flat timing
# at FF checks the budget in all four positions. The reset and the scan inputs keep a
# minimum of 0.
#
# The layout flow holds the lane outputs to 20 ps only. Its timer takes the budgets from
# one reference register for both corners, which at FF stands 9 to 17 ps later than the
# mean that sign-off takes, so it reads the outputs that much earlier than sign-off does:
# at 36 ps its repair padded 376 outputs that sign-off passes. Sign-off's modes hold the
# outputs to the budget.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

if {$timing_mode eq "shift"} {
    set scan_budget 5300
} else {
    set scan_budget 440
}

# west and east lanes
set lane_inputs [get_ports {desc_in rec_in}]
set lane_outputs [get_ports {desc_out rec_out}]
set_input_delay {*}$core -max 440 $lane_inputs
if {$timing_mode eq "flow"} {
    set lane_output_hold 20
} else {
    set lane_output_hold 36
}
set_input_delay {*}$core -min 19 $lane_inputs
set_output_delay {*}$core -max 620 $lane_outputs
set_output_delay {*}$core -min [expr {-$lane_output_hold}] $lane_outputs

# reset
set_input_delay {*}$core -max 440 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
