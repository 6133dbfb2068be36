# fct_top constraints (ps, fF)

# The place-and-route flow reads this file alone and leaves scan_en free, so
# that shift paths get hold repair. The mode files set timing_mode first.
if {![info exists timing_mode]} {
    set timing_mode flow
}

# clocks
if {$timing_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 888
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
if {$timing_mode eq "func"} {
    # Functional operation holds scan_en low, so the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
    # Scan shift holds scan_en high, which forces every clock gate open.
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

# Port budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# descriptor streams
set descriptor_inputs [get_ports {desc*_tvalid desc*_tdata}]
set_input_delay {*}$core -max 380 $descriptor_inputs
set_input_delay {*}$core -min 0 $descriptor_inputs
set_output_delay {*}$core -max 380 [get_ports desc*_tready]
set_output_delay {*}$core -min 0 [get_ports desc*_tready]

# record export
set_input_delay {*}$core -max 420 [get_ports exp_tready]
set_input_delay {*}$core -min 0 [get_ports exp_tready]
set_output_delay {*}$core -max 420 [get_ports {exp_tvalid exp_tdata}]
set_output_delay {*}$core -min 0 [get_ports {exp_tvalid exp_tdata}]

# collective-done
set_output_delay {*}$core -max 510 [get_ports done_*]
set_output_delay {*}$core -min 0 [get_ports done_*]

# APB
set apb_inputs [get_ports -filter {direction == input} apb_*]
set apb_outputs [get_ports -filter {direction == output} apb_*]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan
#
# In shift mode the scan ports have 5 ns. In the other modes scan_in and
# scan_out are still timed through the scan flops, and 150 ps leaves about
# 250 ps for the corridor to u_slice3 inside the slice's own 440 ps budget.
if {$timing_mode eq "shift"} {
    set scan_budget 5000
} else {
    set scan_budget 150
}
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# resets
#
# rst_n and presetn are asserted asynchronously and released through
# fct_reset_sync in their own domains, so they have no input delay.

# rst_n reaches the reset synchroniser and, through its clear, desc*_tready; bound it to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# rst_n is asynchronous, so no hold relation to clk exists.
set_false_path -hold -from [get_ports rst_n]
# presetn reaches the APB reset synchroniser; bound it to one pclk period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# presetn is asynchronous, so no hold relation to pclk exists.
set_false_path -hold -from [get_ports presetn]

# clock domain crossings
#
# Only the request, acknowledge and status bits cross, through fct_sync, and
# the request's data, which is held stable until the core has copied it. Each
# crossing is bounded to one core period so that the data settle before the
# synchronised control is seen. In shift mode the pclk flops close one of the
# top's chains behind a lockup latch, which holds that hop for half a cycle.

# APB request and data into the core.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation, and the synchronisers take the metastability.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Core acknowledge, status and read data into the APB registers.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous clocks have no hold relation, and the synchronisers take the metastability.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
