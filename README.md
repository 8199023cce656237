# Darningo-PERM

Darningo-PERM is the 128-lane vector permute unit of a baseband DSP, built in
ASAP7 for 1.0 GHz. Each of eight harts permutes its own group of 16 lanes of
16 bits, or one hart permutes the whole 2,048-bit vector. The network is a
128-input Benes network built as a three-stage Clos network: eight hardened
tiles hold the ingress and egress switch arrays, the operand and result
registers and a looping-algorithm route solver, and a spine between the two
rows of tiles holds sixteen 8-input middle networks, the merge router, the
configuration ring's last node, the clock controllers and the staggered shift
clock generator.

![Routed top level](runs/perm_top_routed.png)

The design is **not released**. Both levels now pass the sign-off command.
The tile: tile run 5, built from a clean build folder, gave SIGNOFF PASS with
27 checks passed at b57525c (setup +3.4 ps, hold +3.7 ps), and the release
run of the sign-off command passes it with 28 (cd97a72). The top: run 12 is
run 11's routed top (flow files of 90550e3) taken through the new closing
stage (flow/top/eco_close.tcl, f838432), which delays the clock of the late
merge registers, buffers the far scan-enable pin and puts measured hold
buffers on the lane inputs of u_tile0, u_tile4 and u_tile7. Its sign-off
gives SIGNOFF PASS with 29 checks passed (setup +1.1 ps at SS, hold +2.6 ps at
FF), and 30 with `--release`. Flat timing
across both levels still fails on hold (-1.0 ps at FF in func, -16.8 ps at
SS in shift) on lane inputs whose port buffers the tile placed far from
their pins, and one `make signoff` from a clean checkout has not been run
(see [What is open](#what-is-open)).

## Targets and results

Figures at SLICE_WIDTH = 2. Each names the commit of the run that gave it.
Sign-off figures are the sign-off command's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block size | about 186,000 cells | 186,305 at synthesis (tile 20,993 x 8, spine 18,361); tile run 5 synthesized 21,012 | bffc869, runs/perm_tile_synthesis.rst; b57525c |
| Setup, tile, sign-off, every mode and corner | 0 ps | +3.4 ps (before the timing step -1.8 ps) | b57525c, runs/perm_tile_route_2.rst |
| Hold, tile, sign-off, every mode and corner | 0 ps | +3.7 ps (before the timing step -5.5 ps, shift FF) | b57525c |
| Tile routing, LVS, DRC | clean | routing, LVS and DRC pass | b57525c |
| Static IR drop, tile | at most 0.6% (its share of 3% at 1.25 x peak) | ir passes | b57525c |
| Tile power, test=peak, TT | recorded | 10.98 mW | b57525c, runs/signoff.csv |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed; with --release, SIGNOFF PASS, 28 passed | b57525c, runs/perm_tile_signoff_3.txt; cd97a72, runs/perm_tile_release_1.txt |
| Setup, top, sign-off, SS | 0 ps | +1.1 ps (op_valid[4] into u_tile4); run 11: -15.9 ps on 8 beat paths from the merge router into the merge stage, which the closing stage mends by later clocks on 12 merge registers | f838432, runs/perm_top_route_8.rst |
| Hold, top, sign-off, every mode | 0 ps | +2.6 ps at FF (op_valid[3] into u_tile3), +3.0 ps at TT, +5.4 ps at SS; run 11: -9.7 ps at FF on 3 lane inputs of u_tile0 and u_tile4 | f838432 |
| Slew, top | 0.32 ns | pass, worst 0.264 ns at SS; run 11: 0.341 ns on clone_1_clock_gate_8/SE, now buffered midway | f838432 |
| Port registers' clock arrival, top | within 50 ps of the mean | pass | f838432 |
| Register clock pin slew, top, TT | at most 60 ps | pass (run 10: 99.5 ps on 4 pins) | f838432 |
| Static IR drop, top | at most 1.8% (its share) | ir passes (VDD 0.77%, VSS 0.70% in sign-off's log) | f838432 |
| Top routing, LVS | clean | routing and LVS pass | f838432 |
| Top DRC | clean | pass (148 of 740 windows drawn) | f838432 |
| Top power, test=peak, TT | recorded | 97.69 mW for the block | f838432, runs/signoff.csv |
| Top detailed route and GDS | 0 violations | 0 after 7 iterations (48 min at 14 threads, run 11), 0 after 7 in the routed clock and hold stage (110 cells, 46 min, run 11) and 0 after 7 in the closing stage (35 cells, 41 min); each stage routes every net again; GDS written | 90550e3, f838432, runs/perm_top_route_8.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed; with --release, SIGNOFF PASS, 30 passed (run 11: SIGNOFF FAIL, 26 passed) | f838432, runs/perm_top_signoff_9.txt; a944031, runs/perm_top_release_1.txt |
| Partitioned latency | at most 5 cycles | 5 | bench, b57525c |
| Full-width latency | at most 10 + B = 18 cycles | 17 | bench, b57525c |
| Partitioned interval per group | 1 cycle | 1 | bench, b57525c |
| Full-width interval | 16 / W = 8 cycles | 8 | bench, b57525c |
| Mutants, tile | 85% of 30, 70% of 20 control | pass | b57525c |
| Mutants, top | 85% of 30, 70% of 20 control | pass | f838432 |
| Mutant survivors | killed or proved | 5 of 6 proved equal to the RTL (make formal-mutants); request_seen in the crossing differs, within the interface's delivery bound | b57525c |
| Coverage, top | 90% lines and branches or 85% toggles | pass (3 of 3 items) | f838432 |
| Tile utilization | 52% | outline at 52%; 56.9% of the core after layout | e72915f, make own-floorplan |
| Die area | tile at most 6,000 um2, top at most 70,900 um2 | tile 5,939.3 um2, top 69,549 um2 | b57525c, f838432 |
| Channels between tiles | at most 12 um | 8.208 um | 619ead4 |
| Die aspect | about 2:1 | 363.3 x 191.4 um, 1.90:1 | 619ead4 |
| SLVT share | at most 28% of cells | tile 15.69%, top 10.05%, block 14.79% (make own-slvt) | f838432 |
| Shift edge share | at most 30% of flops | 25.9% (make own-floorplan, 25 of 25 items) | f838432 |
| Idle power | at most 15% of peak | 3.04 mW, 3.1% of the 97.69 mW peak | f838432, make own-idle-power |
| Shift-mode IR drop | within the shares | tile 0.049%, top 0.435% at 24.7 mW, together 0.485% | f838432, make own-shift-ir |
| Flat timing across levels | 0 ps | setup met in every mode (+4.9 ps at SS); func hold -1.0 ps (FF), met at SS and TT; shift hold -16.8 ps (SS), -15.7 ps (TT), -15.9 ps (FF) on lane inputs whose pin wire the tile's views count twice; run 11: setup -15.9 ps, func hold -11.9 ps, shift hold -18.3 ps | f838432, make flat-timing |
| Scan chains flushed, final netlists | every bit | tile 2 of 2 and top 20 of 20 chains intact | f838432, make scan-shift-final |
| Four-state and capture pulses | no unknown; 2 core and 1 ring pulse | four-state pass (RTL, 0c3c961, not rerun since); capture pulses pass on the RTL and the final tile and top netlists (f838432) | 0c3c961, f838432 |

## Using this repository

The test command is:

    bash .ci/run

It installs what it needs, then runs `make ci`: the bench at both levels
through the sign-off command (`signoff run --only lock,design,bench`), the
mutants at both levels, coverage at the top, the tile flow through placement
with its sanity and floorplan checks, `signoff run --early` on the placed tile
and on the top's netlist, and the top's floorplan with its check. It prints a
closing `N passed, M failed` line.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the testbench through the sign-off command |
| `make bench-widths` | the testbench at SLICE_WIDTH = 4 and 8, on copies |
| `make unit` | unit tests of the solver, router, tile and spine |
| `make model` | the reference model's tests |
| `make tile-place`, `tile-cts`, `tile-route`, `tile-eco`, `tile-final` | the tile flow, in build/perm_tile; the ECO has three sessions on the routed tile (edits with a full route, slew swaps, last setup and hold) |
| `make tile-abstract` | the finished tile and its views: LEF, and Liberty at slow, typical and fast, one corner and input slew a session, with the derate inside the tile added to each input's setup and hold tables |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-clock-eco`, `top-eco`, `top-final` | the top flow, in build/perm_top; `top-grt` stops at global route to judge a run; `top-clock-eco` sets each tile's clock and repairs hold on the routed top, then routes the top again on its kept global route; `top-eco` closes the routed top (flow/top/eco_close.tcl): SLVT swaps of failing paths and slow edges, then a buffer ahead of each late capture register's clock pin, a buffer midway on far pins over the slew limit and measured hold chains at tile pins, and routes it again |
| `make check-floorplan` | floorplan and scan targets at both levels |
| `make early` | `signoff run --early` at both levels |
| `make own-checks` | idle power, shift-mode IR, SLVT share, clock-path slew, floorplan, four-state, capture-pulse and W = 8 mutant checks |
| `make ir-hold-reports` | shift- and func-mode IR drop at SS and FF, and the hold reports of both modes, in build/handoff/reports |
| `make shift-ports` | the structural proof of the tile views' shift-mode false paths |
| `make flat-timing` | both netlists flat with their SPEF, every mode and corner |
| `make report-tile-nets`, `report-clock-insertion` | slew on every net at a tile output pin, and core_clk arrival by clock gate, mux or port and at each tile, at SS and FF, in build/reports (set REPORT_ODB and REPORT_DIR for another run) |
| `make pin-map` | the top's pins by edge and layer, the bit order in a lane and the supply straps, in build/reports/pin_map.rst |
| `make scan-shift-final` | a random pattern through every chain of both final netlists |
| `make signoff` | both flows, `signoff run` at both levels, every own check, then the IR and hold reports |
| `make handoff` | for each level, GDS, LEF, Liberty at SS, TT and FF (a late view for max and an early view for min), netlist, SPEF at each corner, the SDC of each mode and the scan chain description in build/handoff, each read back in OpenROAD and OpenSTA, and the Liberty compared with the netlist at the ports |
| `make formal-mutants` | SBY proofs that the sign-off mutant survivors equal the original RTL, each also run on a bad input |

Thread counts are pinned in flow/tile.mk and flow/top.mk (tile 8 to the
clock tree and 10 for route and ECO, top 14), because the placer, the tree
builder and the router give other results at another count. The routed
databases land in build/perm_tile/results/asap7/perm_tile/base/6_final.odb
(`make tile-abstract`) and build/perm_top/results/asap7/perm_top/base/6_final.odb
(`make top-final`).

The own simulations are in tests/sim: `four_state.sh` (no control output
unknown after reset, Icarus), `capture_pulses.sh` (two core and one ring pulse
per capture) and `scan_shift.sh`. The flow writes the scan chain description
(`scan_chains.txt`, one line a flop in shift order, lockup latches marked)
beside each level's results.

## Tools

The project needs the machine's sign-off command `signoff`, which judges every
level; only its SIGNOFF PASS counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (in `$FLOW_HOME`) with the ASAP7 platform, Yosys with
read_slang, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and GNU make.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking and budgets
- doc/interface.rst: ports, registers and what is seen at them
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: the review table
- doc/release_notes.rst: release 1.0, its verdicts, views, figures and limitations
- runs/: the run table and a record of each run that decided something
- signoff/pending: every sign-off item not yet met, with its figure

## RTL freeze

The RTL is frozen at commit c547882, the last RTL change (op_valid opens the
tile's root clock gate, from the tile's timing after its tree). Coverage
passes at the top with the final bench (3 of 3 items) and runs in CI from that
point on. Any later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## What is open

Closing note for this stop. Figures name the commit whose files made the run.

Closed:

- RTL freeze, declared above at c547882, with coverage in CI.
- The tile is signed off. Tile run 5 rebuilt it from a clean build folder at
  pinned thread counts, and a timing step after the ECO's full route gave
  SIGNOFF PASS with 27 checks passed at b57525c: setup +3.4 ps, hold +3.7 ps
  (runs/perm_tile_route_2.rst, runs/perm_tile_signoff_3.txt). `signoff run
  signoff/perm_tile.toml --release` on the same results gives SIGNOFF PASS
  with 28 checks passed (cd97a72, runs/perm_tile_release_1.txt).
- The top passes the sign-off command. Top run 12 takes run 11's routed top
  through the new closing stage of `make top-eco` (flow/top/eco_close.tcl,
  f838432) and routes it again with 0 violations. `signoff run
  signoff/perm_top.toml` gives SIGNOFF PASS with 29 checks passed: setup
  +1.1 ps at SS, hold +2.6 ps at FF, slew, routing, LVS, DRC (148 of 740
  windows), IR (VDD 0.77%, VSS 0.70%), power (97.69 mW), gatesim, equiv,
  bench, coverage, mutants, crossings, clocks and port-register skew
  (runs/perm_top_route_8.rst, runs/perm_top_signoff_9.txt). A first sign-off
  run of the same results failed only on run 11's two pending rows, which
  were still listed after their items passed (runs/perm_top_signoff_9_first.txt).
- `signoff run signoff/perm_top.toml --release` on run 12 gives SIGNOFF
  PASS with 30 checks passed, its figures equal to those recorded in
  runs/signoff.csv (a944031, runs/perm_top_release_1.txt). It was made on
  run 12's results, not on those of a clean `make signoff`.
- The beat paths of DR-32 (run 11: setup -15.9 ps on 8 endpoints). The
  closing stage delays the clock of the 12 late merge registers by a buffer
  ahead of each clock pin, where their outputs have 600 ps of setup slack,
  and buffers the scan inputs of the six whose hold that cost. Sign-off's
  worst beat path is now +6.0 ps.
- The slew on clone_1_clock_gate_8/SE (run 11: 0.341 ns). A buffer midway on
  the 157 um net; the worst pin is now 0.264 ns at SS.
- Hold at the lane inputs (run 11: -9.7 ps at FF on 3 endpoints). The
  closing stage tries nine buffer chains at each tile pin within 1 ps of
  hold and keeps the one with the most margin of setup and hold; u_tile0's
  op_valid took a BUFx2 at LVT then a BUFx4f at SLVT.
- The full-width control loop (DR-31), fixed in run 11 by holding its 23
  gates on the spine's centre line for global placement (90550e3,
  runs/perm_top_route_7.rst).
- The register clock pin slew (run 10: 99.5 ps at TT), fixed in run 11 by
  feeding a distant copy of a leaf buffer from one level higher.
- Own checks on run 12 (f838432): the scan shift through every chain of both
  final netlists, SLVT share (block 14.79%), the floorplan check (25 of
  25), idle power (3.1% of peak), the shift-mode drop (top 0.435%) and the
  capture pulses on the RTL and both final netlists pass.
- `bash .ci/run` on a clean clone of fea420b (with the tile's new port
  buffer placement; later commits change only documents), with an empty
  HOME: 12 passed, 0 failed.
- Hand-off on run 12 (make handoff at a944031): every view of both levels is
  written and read back (14 of 14 sessions pass at each level); the port
  comparison is open, below.
- The integration notes give the pin map by edge and layer (generated by
  `make pin-map`), the supply bumps, power and drop, and what was not run or
  checked (5b85b2b).
- Mutant survivors: make formal-mutants proves five of the six survivors
  equal to the original RTL, and each proof fails on a mutant that the bench
  kills.

Open:

- Flat timing (make flat-timing on run 12, f838432, in signoff/pending):
  setup passes in every mode (+4.9 ps at SS; run 11 -15.9 ps). Hold fails by
  1.0 ps at FF in func and capture (op_index[97] into u_tile0's operand
  buffer, and u_tile1's beat_out_data[30] into the spine router) and by
  16.8 ps at SS, 15.7 ps at TT and 15.9 ps at FF in shift (op_index[893]
  into u_tile7). Sign-off's view-based timing meets these paths. The tile's
  port buffers for op_index[109] and its neighbours sit 89 to 114 um from
  their pins, and the views count that pin wire twice, so they are about
  15 ps kind on hold there. The fix holds every port buffer beside its pin
  in the tile's placement (flow/tile/repair_place.tcl, dd29fa0, taken into
  the main line at 4f95b9f), which rebuilds the tile, its views and the top
  (DR-33). Tile trial 1 built the tile with that change from an empty
  build folder: every data input's buffer ends within 7.1 um of its pin, and
  sign-off gives setup +7.8 ps and hold +3.1 ps, with every design check
  passing and only the record check failing (its wire is 2.2% longer than
  tile run 5's recorded figure; runs/perm_tile_trial_1.rst). No top has been built on its views yet, and
  the databases in build/ still hold tile run 5, which `make` does not
  rebuild for this change (the flow's placement stage does not depend on
  its hook scripts), so the next runs start from an empty build folder.
- A full `make signoff` from a clean checkout has not been run. Top run 12
  was built in build/ from run 9's synthesis and floorplan (0c3c961), run
  11's placement and routed stages (975d13c, 90550e3) and run 12's closing
  stage (f838432), each by make with the flow files of its commit, except one
  command of run 11's routed clock stage, which was run by hand with the make
  recipe's environment; the tile is tile run 5's. The tile's flow takes
  about three hours and the top's about three and a half, so one clean run
  spans more than a working session here.
- Hand-off port comparison (make handoff on run 12, runs/handoff_2.rst): the
  tile's op_index[109] and four neighbours differ from its netlist by 10.2
  to 15.6 ps (the pin wire above), and the top's scan_out[16] to [18] by
  10.2 to 10.6 ps at SS (the view later, so pessimistic; not traced); TT and
  FF pass at the top. The IR and hold reports (make ir-hold-reports on run
  12, in build/handoff/reports) pass: func drop at 1.25 times peak 0.464%
  (tile) and 0.811% (top) at SS, 0.500% and 0.835% at FF; worst top hold
  +5.4 ps (SS) and +2.6 ps (FF) in func, +5.4 and +6.3 ps in shift.
- Tile-net report (make report-tile-nets on run 12): four nets read above
  90% of the 0.32 ns slew limit at SS, which sign-off's slew check does not
  list. Three are top output ports: the top's output buffers for
  scan_out[5], [14] and [15] sit beside the tiles' scan_out pins and drive
  279 to 384 um of wire to the ports on the west edge (up to 0.657 ns at
  scan_out[15]). The fourth is a ring net between neighbouring tiles (0.296
  ns over 164 um, u_tile5 to u_tile4). The scan_out nets need repeaters
  along their length, which the top's repair did not insert; the closing
  stage's own session also reads six scan_out ports over its 300 ps margin
  and leaves them, since it edits no port net.
- The routed stages each route every net again (46 and 41 minutes), because
  an incremental route of run 11's edits stopped at DRT-1231 on a register
  pin far from every new cell. The cause was not found.
- The closing stage's setup margins are thin: +1.1 ps (op_valid[4] into
  u_tile4) to +7.4 ps on the five worst paths at SS, and its hold margin at
  the lane inputs +2.6 ps at FF.
- request_seen in the configuration crossing, a control mutant of the tile,
  survives and differs from the RTL: it loads a frame one core cycle
  earlier, which the interface allows. It stays a known weakness.
