include = "signoff/pbc_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pbc_top/base/1_synth.v"
odb = "build/flow/results/asap7/pbc_top/base/6_final.odb"
gds = "build/flow/results/asap7/pbc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pbc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pbc_top/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
