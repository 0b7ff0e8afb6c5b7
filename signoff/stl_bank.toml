include = "signoff/stl_bank.limits.toml"
design = "designs/stl_bank.json"

[files]
synth = "build/stl_bank/1_synth.v"
def = "build/stl_bank/final.def"
gds = "build/stl_bank/final.gds"

# The DRC deck of the flow leaves out gaps that touch a short edge; this own deck measures the
# 18 nm of M1 to M3 at every edge.
[decks]
own = ["signoff/decks/edge_spacing.drc"]

# The bank's ports face registers in the top, which keeps 60% of the period for the
# wires to the far banks; the bank's own side gets the rest.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/stl_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stl_bank/shift.sdc"]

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
