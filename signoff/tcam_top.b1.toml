include = ["signoff/tcam_top.limits.toml", "signoff/tcam_top.power.toml"]
design = "designs/tcam_top.b1.json"
name = "tcam_top.b1"
patience = 4

# Revision B1 is made from B0's routed databases by the round in eco/, on the
# partition's B1 views. Its netlist follows the synthesis of B1's RTL.
[vars]
part = "build/b1/tcam_part"
top = "build/b1/tcam_top"

[files]
synth = "build/b1/tcam_top/synth/tcam_top.v"
def = "$top/final/tcam_top.def"
gds = "$top/final/tcam_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcam_top.func.sdc"]
vars = { PIPE_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/tcam_top.shift.sdc"]
vars = { PIPE_PERIOD_PS = "833.3" }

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

# Power is judged at B1's pipe clock. The bench takes the first +period_ns
# that it is given, ahead of the design file's A0 period that sign-off adds.
[power]
workload = "test=workload +period_ns=0.8333"

# The pin order that Integration notes include is A0's, and B1's final DEFs
# must give the same; make builds B1's before this run.
[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/handoff/b1/pin_order.rst"

[frozen]
start = "build/b0/tcam_top/final/tcam_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "B1 adds the partition enable and spare cells to B0 in free sites; the ports, pins, outline and every placed cell of B0 stay, and no cell is removed"

# targets of B1
[[goal]]
figure = "period_ns"
max = 0.8333

# Changed cells, as a share of B0's placed cells, within the plan of the
# specification's Revision B1 section
[[goal]]
figure = "b1_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2.0

# Mutants of B1's logic, each of which the bench must catch
[[fault]]
patch = "tests/cases/b1_faults/b1_address_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/b1_faults/b1_discard_target6.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/b1_faults/b1_enable_reset_value.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/b1_faults/b1_hit_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/b1_faults/b1_load_condition.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/b1_faults/b1_mask_partition2.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/b1_faults/b1_one_edge_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/b1_faults/b1_priority_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/b1_faults/b1_target_decode.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/b1_faults/b1_two_edges_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/b1_faults/b1_write_flag_reset.patch"
fails = "bench"
