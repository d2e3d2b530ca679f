include = "signoff/pbc_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pbc_top/base/1_2_yosys.v"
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

# Scan ports in function mode, where scan_en is held low and the chains
# carry no data; they keep 40% of their chain clock's period each way.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
