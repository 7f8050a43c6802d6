# Barbtail-DPA sign-off configuration: the implementation's part
include = "signoff/barbtail_dpa.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/barbtail_dpa/base/1_synth.v"
odb = "build/flow/results/asap7/barbtail_dpa/base/6_final.odb"
gds = "build/flow/results/asap7/barbtail_dpa/base/6_final.gds"

# Macros: the kit's views, with our own behavioural models (the shipped
# register-file models have other ports)
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
