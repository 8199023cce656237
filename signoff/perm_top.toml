include = ["signoff/perm_top.limits.toml", "flow/top/power_sources.toml"]
design = "designs/perm_top.json"
patience = 4

[files]
synth = "build/perm_top/results/asap7/perm_top/base/1_2_yosys.v"
odb = "build/perm_top/results/asap7/perm_top/base/6_final.odb"
gds = "build/perm_top/results/asap7/perm_top/base/6_final.gds"

# Hardened tile, eight copies
[[macro]]
name = "perm_tile"
lef = "build/perm_tile/results/asap7/perm_tile/base/perm_tile.lef"
gds = "build/perm_tile/results/asap7/perm_tile/base/6_final.gds"
lib = { slow = "build/perm_tile/results/asap7/perm_tile/base/perm_tile_slow.lib", typical = "build/perm_tile/results/asap7/perm_tile/base/perm_tile_typical.lib", fast = "build/perm_tile/results/asap7/perm_tile/base/perm_tile_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/perm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/perm_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/perm_top_capture.sdc"]

# Scan, stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched by placement"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a spine scan chain enters the ring tree from the core tree, added by the stitch after placement"

# Scan ports: timed against their group's shift clock in shift mode; in func
# and capture mode they carry no data and keep a core_clk budget of 100 ps
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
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

# Clock-domain crossings of the spine
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_spine_core_reset.u_sync.first_stage"]
reason = "asynchronous core reset into its two-stage synchronizer; the tiles get the registered synchronous reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_spine_ring_reset.u_sync.first_stage"]
reason = "asynchronous ring reset into its two-stage synchronizer; the tiles get the registered synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine_config.u_crossing.request_reg", "u_spine_config.u_crossing.acknowledge_reg"]
reason = "four-phase handshake of the spine's configuration crossing, each direction through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spine_config.u_crossing.held_data[*]_reg"]
to = ["u_spine_config.core_data[*]_reg"]
reason = "held for the whole handshake; the core side loads it only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_spine_config.u_crossing.held_data[*]_reg", "u_tile*.scan_out"]
to = ["scan_out"]
reason = "the chains end on ring-tree flops, among them one of the configuration crossing's held_data registers, whichever the placement-ordered stitch puts last (held_data[1] in run 12, held_data[0] in run 13); scan_out is read only in shift mode, where every flop runs on its group's shift clock"

# Power workload: all groups permuting while the router solves a prefetch
[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
