# fct_slice: the hardened port slice
include = "signoff/fct_slice.limits.toml"
design = "designs/fct_slice.json"

[files]
synth = "build/fct_slice/synth/fct_slice.v"
def = "build/fct_slice/final.def"
gds = "build/fct_slice/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/fct_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fct_slice.shift.sdc"]

# Port budgets of the slice. It has no pins at the die edge, so these are the
# project's own; constraints/fct_slice.sdc derives them so that one budget holds
# in all four positions.
[[timing.port]]
name = "desc_in*"
input_ns = [0.019, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_in*"
input_ns = [0.019, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_out*"
output_ns = [-0.036, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_out*"
output_ns = [-0.036, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# memories
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# the top's histograms, met only in the testbench around the slice
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# The testbench again, with a watch on the nine root clock gates (see
# signoff/fct_top.toml). The slice keeps both of its gates when flattened.
[[extra_bench]]
top = "fct_tb"
files = [
  "rtl/fct_reset_sync.sv",
  "rtl/fct_sram_256x32.sv",
  "rtl/fct_sync.sv",
  "rtl/fct_top.sv",
  "rtl/fct_top_apb.sv",
  "rtl/fct_top_arbiter.sv",
  "rtl/fct_top_export.sv",
  "rtl/fct_top_ingress.sv",
  "rtl/fct_top_record_fifo.sv",
  "rtl/fct_top_request.sv",
  "rtl/fct_top_table.sv",
  "tb/cells/TIEHIx1_ASAP7_75t_R.sv",
  "tb/cells/TIELOx1_ASAP7_75t_R.sv",
  "tb/fct_ref_pkg.sv",
  "tb/fct_stimulus_pkg.sv",
  "tb/fct_tb.sv",
  "tests/gate_watch.sv"
]
plusargs = [
  "+test=workload +period_ns=0.888",
  "+test=latency +gate_station_only=7 +period_ns=0.888",
  "+test=short +period_ns=0.888",
  "+test=backpressure +period_ns=0.888",
  "+test=resets +period_ns=0.888",
  "+test=apb +gate_station_only=7 +period_ns=0.888",
  "+test=overflow +period_ns=0.888",
  "+test=duplicates +period_ns=0.888",
  "+test=idle +gate_station_only=7 +period_ns=0.888",
  "+test=init +period_ns=0.888"
]
