# pimc sign-off configuration

include = "signoff/pimc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pimc/base/1_synth.v"
odb = "build/flow/results/asap7/pimc/base/6_final.odb"
gds = "build/flow/results/asap7/pimc/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the eight chains are stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
