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

# Port budgets, derived from the top's in the specification (Partitions and floorplan)
[[timing.port]]
name = "op_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.48]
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
