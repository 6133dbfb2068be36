# fct_slice: the hardened port slice, four copies of one netlist
kind = "block"
kit = "asap7"
cells = 42000                    # twice the specification's 21,000 per slice

[limits]
ir_drop_pct = 1.0                # slice share of the 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                # 1.125 GHz speed grade (888.9 ps) at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"          # release 2.0 outline at 53% utilization of the routed slice, frozen RTL
max = 11549
