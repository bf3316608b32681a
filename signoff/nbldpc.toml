include = "signoff/nbldpc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/nbldpc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nbldpc/base/6_final.odb"
gds = "build/flow/results/asap7/nbldpc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nbldpc_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/nbldpc_mbist.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/nbldpc_scan.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
