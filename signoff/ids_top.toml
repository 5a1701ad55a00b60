include = "signoff/ids_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]
