# fct_top: the top region with four fct_slice partitions
include = "signoff/fct_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fct_top/synth/fct_top.v"
def = "build/fct_top/final.def"
gds = "build/fct_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/fct_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fct_top.shift.sdc"]

# The locked budgets name the functional ports in func and the scan ports in
# shift. The constraints keep the same budgets in the other mode, and give the
# scan ports 150 ps in func so that the corridor to u_slice3 fits the slice's
# own 440 ps.
[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "exp_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "done_*"
modes = ["shift"]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The grade's ceiling on the top's own standard cells, routed, without taps and fill: release
# 1.4.2's 3,556.3 um2 and room for the descriptor port registers and the export output stage
[[goal]]
figure = "cell_area_um2"
max = 3900

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously and released through a two-flop reset synchroniser in their own domain"

# The stitch ends one of the top's chains on the APB flops behind the lockup
# latch, so scan_out[8] is driven from pclk. The port carries data only in shift
# mode, where the tester runs both clocks. This entry stands ahead of the APB
# entries, since the chain's order in the layout decides which APB flop comes
# last (u_apb.data since each leaf is walked from its farthest flop).
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_apb.*"]
to = ["scan_out"]
reason = "scan_out has no function in the functional mode; in shift mode both clocks come from the tester at 10 ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "the APB request enters the core through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.code", "u_apb.index", "u_apb.arg", "u_apb.data"]
reason = "the request's command and data are held stable while the request is up, and the core copies them only after it sees the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_request.ack", "u_request.busy", "u_request.ready"]
reason = "the core's acknowledge and status return to pclk through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_request.command_data", "u_request.response_error"]
reason = "the response is held from before the acknowledge until the request falls, and the APB side loads it on the synchronised acknowledge"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk flops to the pclk flops"

[[allow]]
what = "constant_output"
names = ["exp_tdata[112]", "exp_tdata[113]", "exp_tdata[114]", "exp_tdata[115]", "exp_tdata[116]", "exp_tdata[117]", "exp_tdata[118]", "exp_tdata[119]", "exp_tdata[120]", "exp_tdata[121]", "exp_tdata[122]", "exp_tdata[123]", "exp_tdata[124]", "exp_tdata[125]", "exp_tdata[126]"]
reason = "bits 126 to 112 of every export beat are zero by the interface specification"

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

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# hardened slice, simulated as its RTL
[[macro]]
name = "fct_slice"
lef = "build/fct_slice/views/fct_slice.lef"
gds = "build/fct_slice/final.gds"
lib = { slow = "build/fct_slice/views/fct_slice_slow.lib", typical = "build/fct_slice/views/fct_slice_typ.lib", fast = "build/fct_slice/views/fct_slice_fast.lib" }

# The testbench again, with a watch on the root clock gates: each must stop
# within the drain that the interface gives after its block's last port event.
# Three runs also ask for station traffic past slices 0 to 2 while their own
# gates stay stopped. The mutants check reads the flattened top, where
# synthesis removes u_slice3's station gate with its tied-off registers, so
# these runs accept its absence.
[[extra_bench]]
top = "fct_tb"
files = [
  "tb/cells/TIEHIx1_ASAP7_75t_R.sv",
  "tb/cells/TIELOx1_ASAP7_75t_R.sv",
  "tb/fct_ref_pkg.sv",
  "tb/fct_stimulus_pkg.sv",
  "tb/fct_tb.sv",
  "tests/gate_watch.sv"
]
plusargs = [
  "+test=workload +gate_station3_optional +period_ns=0.888",
  "+test=latency +gate_station_only=7 +gate_station3_optional +period_ns=0.888",
  "+test=short +gate_station3_optional +period_ns=0.888",
  "+test=backpressure +gate_station3_optional +period_ns=0.888",
  "+test=resets +gate_station3_optional +period_ns=0.888",
  "+test=apb +gate_station_only=7 +gate_station3_optional +period_ns=0.888",
  "+test=overflow +gate_station3_optional +period_ns=0.888",
  "+test=duplicates +gate_station3_optional +period_ns=0.888",
  "+test=idle +gate_station_only=7 +gate_station3_optional +period_ns=0.888",
  "+test=init +gate_station3_optional +period_ns=0.888"
]
