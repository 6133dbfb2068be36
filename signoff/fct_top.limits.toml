# fct_top: the top region with four fct_slice partitions
kind = "block"
kit = "asap7"
cells = 28000                    # twice the specification's 14,000 for the top's own logic

[limits]
ir_drop_pct = 2.0                # top share of the 3% per rail; the slice has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                # 1.125 GHz speed grade (888.9 ps) at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                 # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "desc*"                   # descriptor streams from the abutting parser
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "exp_*"                   # record export to host DMA
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "done_*"                  # collective-done to the traffic generator across the die
modes = ["func"]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_slice_rate_mps"  # slowest slice, sustained workload
min = 562                        # one descriptor every two cycles at 1.125 GHz

[[goal]]
figure = "bench_done_latency_cycles"   # farthest slice, no contention
max = 16

[[goal]]
figure = "die_area_um2"          # release 2.0 outline: 3:1 strip with each slice at 53% utilization, frozen RTL
max = 70054
