include = "signoff/tcam_part.limits.toml"
design = "designs/tcam_part.json"
patience = 3

[files]
synth = "build/tcam_part/synth/tcam_part.v"
def = "build/tcam_part/final/tcam_part.def"
gds = "build/tcam_part/final/tcam_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcam_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcam_part.shift.sdc"]

# The partition's ports face the top's K2 and M0 registers across the spine,
# which keep 40% of the period on the way in and 55% on the way out.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# The partition is tested where it stands in the top's bench, which also
# builds the top's action memories.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
