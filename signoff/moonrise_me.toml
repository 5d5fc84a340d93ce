include = "signoff/moonrise_me.limits.toml"
design = "design.json"

# simulation models of the kit's SRAM macros
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]
