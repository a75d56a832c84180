include = "signoff/lassen_psr.limits.toml"
design = "design.json"

# Macros: the kit's views, with models of our own for simulation
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Modes, func first as the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Flow results
[files]
synth = "build/lassen_psr/results/asap7/lassen_psr/base/1_2_yosys.v"
odb = "build/lassen_psr/results/asap7/lassen_psr/base/6_final.odb"
gds = "build/lassen_psr/results/asap7/lassen_psr/base/6_final.gds"

# Port budgets in shift mode, where the tester drives and strobes every port against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
