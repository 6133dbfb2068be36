include = "signoff/fct_slice.limits.toml"
design = "designs/fct_slice.json"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# the top's histograms, met only in the bench around the slice
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]
