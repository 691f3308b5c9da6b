include = "signoff/tcam_part.limits.toml"
design = "designs/tcam_part.json"
name = "tcam_part.b1"
patience = 3

# Revision B1 is made from B0's routed database by the round in eco/, which
# adds spare cells and changes no function of the partition.
[vars]
part = "build/b1/tcam_part"

[files]
synth = "build/tcam_part/synth/tcam_part.v"
def = "$part/final/tcam_part.def"
gds = "$part/final/tcam_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcam_part.func.sdc"]
vars = { PIPE_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/tcam_part.shift.sdc"]
vars = { PIPE_PERIOD_PS = "833.3" }

# Power is judged at B1's pipe clock. The bench takes the first +period_ns
# that it is given, ahead of the design file's A0 period that sign-off adds.
[power]
workload = "test=workload +period_ns=0.8333"

[frozen]
start = "build/tcam_part/final/tcam_part.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare*"]
reason = "B1 keeps the partition's function, pins, outline, clock tree and every placed cell of A0; it adds spare cells in free sites, with their inputs tied and their outputs open, for later metal-only changes"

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

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# targets of B1
[[goal]]
figure = "period_ns"
max = 0.8333

# Changed cells, spares included, as a share of A0's placed cells
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 6.0
