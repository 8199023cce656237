include = "signoff/perm_tile.limits.toml"
design = "designs/perm_tile.json"
patience = 2

[files]
synth = "build/perm_tile/results/asap7/perm_tile/base/1_2_yosys.v"
odb = "build/perm_tile/results/asap7/perm_tile/base/6_final.odb"
gds = "build/perm_tile/results/asap7/perm_tile/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/perm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/perm_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/perm_tile_capture.sdc"]

# Scan, stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched by placement"

# Lockup latches and the unread test pin
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain enters the ring tree from the core tree, added by the stitch after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's clock gates take scan_en as their test enable (review row DR-16), so test_mode stays on the tile's fixed port list and reaches no logic"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_prefetch_crossing.request_reg", "u_prefetch_crossing.acknowledge_reg"]
reason = "four-phase handshake of the configuration crossing, each direction through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_prefetch_crossing.held_data[*]_reg"]
to = ["prefetch_index[*]_reg"]
reason = "held for the whole handshake; the core side loads it only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["ring_write_data[2]_reg"]
to = ["scan_out"]
reason = "the last flop of scan chain 0 is a write-data register of the ring tree, whose name follows placement; scan_out is read only in shift mode, where every flop runs on shift_clk"

# Port budgets, derived from the top's in the specification (Partitions and floorplan)
[[timing.port]]
name = "op_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "res_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "beat_in_data*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "beat_out_data*"
modes = ["func", "capture"]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ctl_launch"
modes = ["func", "capture"]
input_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ctl_open"
modes = ["func", "capture"]
input_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ctl_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "core_rst_n"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ring_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "tile_id*"
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Power workload, as at the top: all groups permuting while the router solves
[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
