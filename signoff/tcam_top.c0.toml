include = ["signoff/tcam_top.limits.toml", "signoff/tcam_top.power.toml"]
design = "designs/tcam_top.json"
name = "tcam_top.c0"
patience = 4

# Revision C0 is made from B0's routed databases by the ECO rounds in eco/,
# on the partition's C0 views.
[vars]
part = "build/c0/tcam_part"
top = "build/c0/tcam_top"

[files]
synth = "build/tcam_top/synth/tcam_top.v"
def = "$top/final/tcam_top.def"
gds = "$top/final/tcam_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcam_top.func.sdc"]
vars = { PIPE_PERIOD_PS = "800.0" }

[[mode]]
name = "shift"
sdc = ["constraints/tcam_top.shift.sdc"]
vars = { PIPE_PERIOD_PS = "800.0" }

# The specification gives port budgets for the functional ports only. The test
# ports take a fifth of their clock's period, and in shift mode every port
# keeps at least the smallest functional budget.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 0.335]
output_ns = [0, 0.335]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "tcam_part"
lef = "$part/final/tcam_part.lef"
gds = "$part/final/tcam_part.gds"
lib = { slow = "$part/views/tcam_part_slow.lib", typical = "$part/views/tcam_part_typical.lib", fast = "$part/views/tcam_part_fast.lib" }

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

[[crossing]]
scheme = "reset"
from = ["pipe_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and passes a two-stage synchroniser in its own domain"

[[crossing]]
scheme = "other"
from = ["pipe_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronisers are bypassed, so the tester drives the resets directly"

# write crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_write_path.u_pipe_queue.ack_toggle", "u_write_path.u_ring_queue.req_toggle"]
reason = "the request and acknowledge toggles of each queue entry cross in a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_pipe_reset_sync.u_sync.sync_stage2", "u_ring_reset_sync.u_sync.sync_stage2"]
reason = "each domain's synchronised reset enters the other domain through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_write_path.u_ring_queue.entry0_*", "u_write_path.u_ring_queue.entry1_*"]
reason = "a ring-side entry is held while its request toggle crosses, and the pipe side copies it when the synchronised toggle changes"

# Power is judged at C0's pipe clock. The bench takes the first +period_ns
# that it is given, ahead of the design file's A0 period that sign-off adds.
[power]
workload = "test=workload +period_ns=0.8000"

[frozen]
start = "build/tcam_top/final/tcam_top.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "C0 may resize, swap, add and move cells only; the netlist's function, the pins, the outline and the clock tree stay as A0 has them"

# targets of C0
[[goal]]
figure = "period_ns"
max = 0.8000

# Changed cells, as a share of A0's placed cells
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 6.0
