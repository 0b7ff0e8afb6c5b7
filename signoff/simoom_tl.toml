include = "signoff/simoom_tl.limits.toml"
design = "designs/simoom_tl.json"
patience = 4

[files]
synth = "build/simoom_tl/1_synth.v"
def = "build/simoom_tl/final.def"
gds = "build/simoom_tl/final.gds"

# Scan ports, and every port in shift mode, are budgeted at half the shift period.
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[mode]]
name = "func"
sdc = ["constraints/simoom_tl/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/simoom_tl/shift.sdc"]

[[macro]]
name = "stl_bank"
lef = "build/stl_bank/stl_bank.lef"
gds = "build/stl_bank/final.gds"
lib = { slow = "build/stl_bank/stl_bank_slow.lib", typical = "build/stl_bank/stl_bank_typical.lib", fast = "build/stl_bank/stl_bank_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
