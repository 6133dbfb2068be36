include = "signoff/fct_top.limits.toml"
design = "design.json"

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
