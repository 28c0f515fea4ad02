include = ["signoff/pce.limits.toml", "signoff/pce.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pce/1_synth.v"
odb = "build/pce/6_final.odb"
gds = "build/pce/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/sram/fakeram_32x46.v"]

# scan ports are idle in the functional mode and keep the shift budget there, against each chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 50]

# every other port keeps half the shift period in the shift mode, as the scan ports do
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the scan ports are tied off in the RTL"

[power]
workload = "test=workload"
