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

The design is **signed off**, and this is release 1.0. One `make signoff`
from a clean checkout (bc39ddc, a fresh clone with an empty build folder,
runs/make_signoff_1.rst) gives SIGNOFF PASS at both levels, the tile with 28
checks passed (setup +7.8 ps, hold +3.1 ps) and the top with 30 (setup +5.4
ps at SS, hold +2.0 ps at FF), and every own script of `make signoff`
passes, flat timing across both levels among them (setup +8.5 ps, hold +2.0
ps), and its IR and hold reports. `signoff run --release` passes
at both levels on its results (28 and 30 checks passed), and
`make handoff` on them writes every view, reads each back and passes the
port comparison at both levels and every corner. Its databases are
bit-identical to those of tile run 6 and top run 13, whose records give the
closure work.

## Targets and results

Figures at SLICE_WIDTH = 2. Each names the commit of the run that gave it.
Sign-off figures are the sign-off command's own. The clean `make signoff` at
bc39ddc (runs/make_signoff_1.rst) gave every figure below again, unchanged,
on databases bit-identical to tile run 6's and top run 13's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block size | about 186,000 cells | 186,305 at synthesis (tile 20,993 x 8, spine 18,361); tile run 6 synthesized 21,012, top run 13 20,418 cells at the top | bffc869, runs/perm_tile_synthesis.rst; dd29fa0, b6153d3 |
| Setup, tile, sign-off, every mode and corner | 0 ps | +7.8 ps (tile run 5: +3.4 ps) | dd29fa0, runs/perm_tile_trial_1.rst |
| Hold, tile, sign-off, every mode and corner | 0 ps | +3.1 ps (shift, FF) | dd29fa0 |
| Tile routing, LVS, DRC | clean | routing, LVS and DRC pass (DRC drawn on 36 of 72 windows) | dd29fa0 |
| Static IR drop, tile | at most 0.6% (its share of 3% at 1.25 x peak) | VDD 0.42%, VSS 0.46% | dd29fa0 |
| Tile power, test=peak, TT | recorded | 11.00 mW | dd29fa0, runs/signoff.csv |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, the record check among them; with --release, SIGNOFF PASS, 28 passed (tile run 6: 27 with --record, and 28 with --release) | bc39ddc, runs/make_signoff_1_tile_signoff.txt, runs/make_signoff_1_tile_release.txt |
| Setup, top, sign-off, SS | 0 ps | +5.4 ps (op_index[833] into u_tile7); beat paths from the merge router +8.8 ps | b6153d3, runs/perm_top_route_9.rst |
| Hold, top, sign-off, every mode | 0 ps | +2.0 ps at FF (inside the spine's router), +7.7 ps at TT, +9.1 ps at SS; shift +26.7 ps at FF | b6153d3 |
| Slew, top | 0.32 ns | pass, worst 0.294 ns at SS (_33000_/C1) | b6153d3 |
| Slew at tile output pins and output ports, top, SS | within 90% of 0.32 ns | worst 0.220 ns (68.8%) on 2,456 tile output nets (make report-tile-nets); output ports at most 0.144 ns (run 12: 0.657 ns at scan_out[15]) | b6153d3, runs/perm_top_route_9.rst |
| Port registers' clock arrival, top | within 50 ps of the mean | pass | b6153d3 |
| Register clock pin slew, top, TT | at most 60 ps | pass | b6153d3 |
| Static IR drop, top | at most 1.8% (its share) | VDD 0.76%, VSS 0.71% | b6153d3 |
| Top routing, LVS | clean | routing and LVS pass | b6153d3 |
| Top DRC | clean | pass (148 of 740 windows drawn) | b6153d3 |
| Top power, test=peak, TT | recorded | 97.33 mW for the block | b6153d3, runs/signoff.csv |
| Top detailed route and GDS | 0 violations | 0 after 7 iterations in each of the three routes (the first 30 min at 14 threads; the clock and hold stage and the closing stage each route every net again); GDS written | b6153d3, runs/perm_top_route_9.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, the record check among them; with --release, SIGNOFF PASS, 30 passed (top run 13: 29 with --record, and 30 with --release) | bc39ddc, runs/make_signoff_1_top_signoff.txt |
| Partitioned latency | at most 5 cycles | 5 | bench, 1f51c41 |
| Full-width latency | at most 10 + B = 18 cycles | 17 | bench, 1f51c41 |
| Partitioned interval per group | 1 cycle | 1 | bench, 1f51c41 |
| Full-width interval | 16 / W = 8 cycles | 8 | bench, 1f51c41 |
| Mutants, tile | 85% of 30, 70% of 20 control | pass | 30efcab |
| Mutants, top | 85% of 30, 70% of 20 control | pass | 1f51c41 |
| Mutant survivors | killed or proved | 5 of 6 proved equal to the RTL (make formal-mutants); request_seen in the crossing differs, within the interface's delivery bound | b57525c |
| Coverage, top | 90% lines and branches or 85% toggles | pass (3 of 3 items) | 1f51c41 |
| Tile utilization | 52% | outline at 52%; 56.5% of the core after layout | e72915f, make own-floorplan on tile run 6 |
| Die area | tile at most 6,000 um2, top at most 70,900 um2 | tile 5,939.3 um2, top 69,549 um2 | dd29fa0, b6153d3 |
| Channels between tiles | at most 12 um | 8.208 um | 619ead4 |
| Die aspect | about 2:1 | 363.3 x 191.4 um, 1.90:1 | 619ead4 |
| SLVT share | at most 28% of cells | tile 15.81%, top 9.90%, block 14.89% (make own-slvt) | b6153d3 |
| Shift edge share | at most 30% of flops | 25.9% (make own-floorplan, 25 of 25 items) | b6153d3 |
| Idle power | at most 15% of peak | 3.06 mW, 3.1% of the 97.33 mW peak | b6153d3, make own-idle-power |
| Shift-mode IR drop | within the shares | tile 0.047%, top 0.382% at 24.8 mW, together 0.429% | b6153d3, make own-shift-ir |
| Flat timing across levels | 0 ps | met in every mode and corner: setup +8.5 ps (SS), hold +2.0 ps (FF); in shift without the tiles' functional-pin paths, which the views also leave out and make shift-ports proves false (timed anyway: -5.9 ps at FF); run 12: func hold -1.0 ps | f1fcbba on b6153d3's databases, make flat-timing |
| Scan chains flushed, final netlists | every bit | tile 2 of 2 and top 20 of 20 chains intact | b6153d3, make scan-shift-final |
| Four-state and capture pulses | no unknown; 2 core and 1 ring pulse | four-state pass; capture pulses pass on the RTL and the final tile and top netlists | b6153d3, make own-checks |
| Hand-off port comparison | within 1% of the clock period | passes at both levels and every corner: tile worst 2.3 ps, top worst 5.3 ps at SS, 5.8 at TT, 6.2 at FF (hand-off 3: 3 top outputs over at SS, the flow's output load kept in the view) | 7104d67 on the clean run's databases, runs/make_signoff_1.rst; runs/handoff_4.rst |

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-clock-eco`, `top-eco`, `top-final` | the top flow, in build/perm_top; before the first global route, repeaters split every net from one cell to an output port or a tile input that runs over 130 um (flow/top/long_net_repeaters.tcl); `top-grt` stops at global route to judge a run; `top-clock-eco` sets each tile's clock and repairs hold on the routed top, then routes the top again on its kept global route; `top-eco` closes the routed top (flow/top/eco_close.tcl): SLVT swaps of failing paths and slow edges, then a buffer ahead of each late capture register's clock pin, a buffer midway on far pins over the slew limit and measured hold chains at tile pins, and routes it again |
| `make check-floorplan` | floorplan and scan targets at both levels |
| `make early` | `signoff run --early` at both levels |
| `make own-checks` | idle power, shift-mode IR, SLVT share, clock-path slew, floorplan, four-state, capture-pulse and W = 8 mutant checks |
| `make ir-hold-reports` | shift- and func-mode IR drop at SS and FF, and the hold reports of both modes, in build/handoff/reports |
| `make shift-ports` | the structural proof of the tile views' shift-mode false paths |
| `make flat-timing` | both netlists flat with their SPEF, every mode and corner |
| `make report-tile-nets`, `report-clock-insertion` | slew on every net at a tile output pin, and core_clk arrival by clock gate, mux or port and at each tile, at SS and FF, in build/reports (set REPORT_ODB and REPORT_DIR for another run) |
| `make pin-map` | the top's pins by edge and layer, the bit order in a lane and the supply straps, in build/reports/pin_map.rst |
| `make scan-shift-final` | a random pattern through every chain of both final netlists |
| `make signoff` | both flows, `signoff run` at both levels, every own check, flat timing and the IR and hold reports; the tile's sign-off runs beside the top's flow, and the top's sign-off, then flat timing and the IR and hold reports, beside the own checks, each stream logging to build/signoff_logs |
| `make handoff` | for each level, GDS, LEF, Liberty at SS, TT and FF (a late view for max and an early view for min), netlist, SPEF at each corner, the SDC of each mode and the scan chain description in build/handoff, each read back in OpenROAD and OpenSTA, and the Liberty compared with the netlist at the ports |
| `make formal-mutants` | SBY proofs that the sign-off mutant survivors equal the original RTL, each also run on a bad input |

Thread counts are pinned in flow/tile.mk and flow/top.mk (tile 8 to the
clock tree and 10 for route and ECO, top 14), because the placer, the tree
builder and the router give other results at another count. The routed
databases land in build/perm_tile/results/asap7/perm_tile/base/6_final.odb
(`make tile-abstract`) and build/perm_top/results/asap7/perm_top/base/6_final.odb
(`make top-final`).

A build folder kept from another checkout keeps its stages: make gives each
file of the checkout back the date at which its content was first built
(scripts/input_dates.py, a manifest in build/input_dates.json), so a stage is
built again only when the content of one of its inputs changed. Make build/
a link to a folder outside the checkout to keep it.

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

- Sign-off and release 1.0. One `make signoff` from a clean checkout, a
  fresh clone of bc39ddc with an empty build folder, ran in 7 h 12 min with
  no step by hand (runs/make_signoff_1.rst). It gives SIGNOFF PASS at the
  tile with 28 checks passed and at the top with 30, the record check
  against runs/signoff.csv passing at both, and every own script passes:
  own checks 8 of 8, shift-ports at both levels, scan-shift-final (tile 2
  of 2, top 20 of 20 chains), flat timing in every mode and corner (setup
  +8.5 ps, hold +2.0 ps) and the IR and hold reports (8 drop runs, equal to run 13's, and 8 hold
  reports). Its databases are bit-identical to tile run 6's and top run
  13's, so every figure of the table above stands unchanged. `signoff run
  --release` on its results gives SIGNOFF PASS at both levels (28 and 30
  passed, runs/make_signoff_1_top_release.txt), and `make handoff` on them (at 7104d67, a second clone on the
  same build folder, since the hand-off's top view script changed after
  bc39ddc) writes and reads back every view (14 of 14 sessions at each
  level) and passes the port comparison at both levels and every corner.
- RTL freeze, declared above at c547882, with coverage in CI.
- The tile is signed off on tile run 6, which make built from an empty build
  folder with the tile flow files of dd29fa0 (the main line's since), every
  port buffer held beside its pin (DR-33). `signoff run
  signoff/perm_tile.toml --record` gives SIGNOFF PASS with 27 checks passed:
  setup +7.8 ps, hold +3.1 ps, power 11.00 mW, IR VDD 0.42% and VSS 0.46%
  (runs/perm_tile_trial_1.rst, runs/perm_tile_signoff_4.txt), and with
  `--release` SIGNOFF PASS with 28 (runs/perm_tile_release_2.txt).
- The top is signed off on top run 13, which make built from an empty build
  folder with the flow files of b6153d3 on tile run 6's views, with no stage
  run by hand (runs/perm_top_route_9.rst). `signoff run
  signoff/perm_top.toml --record` at 1f51c41 gives SIGNOFF PASS with 29
  checks passed: setup +5.4 ps at SS, hold +2.0 ps at FF, slew (worst 0.294
  ns), routing, LVS, DRC (148 of 740 windows), IR (VDD 0.76%, VSS 0.71%),
  power (97.33 mW), gatesim, equiv, bench, coverage, mutants, crossings,
  clocks and port-register skew (runs/perm_top_signoff_10.txt). With
  `--release` it gives SIGNOFF PASS with 30 (d9b226c,
  runs/perm_top_release_2.txt).
  The first sign-off run of these results failed only its crossings check:
  the placement-ordered stitch had put the configuration crossing's
  held_data[0] register last on chain 19, and the chain-tail entry named
  held_data[1]; it now names every held_data register
  (runs/perm_top_signoff_10_first.txt).
- Flat timing across both levels (make flat-timing, f1fcbba, on run 13's
  sign-off extraction) passes in every mode and corner: setup +8.5 ps at SS,
  hold +2.0 ps at FF (run 12: -1.0 ps in func, -16.8 ps in shift). In func
  and capture the lane inputs now meet hold with +5.3 ps at the tile
  boundary, with the tile's port buffers at their pins. In shift the flat
  session leaves out, as the tiles' views do, the paths into and out of the
  tiles' functional pins, which make shift-ports proves false while scan_en
  is high; timed anyway through the SDFH cell's one D hold arc without an SE
  condition, they read -5.9 ps at FF, and run 12's shift misses were of this
  class.
- Slew at the tiles' output pins and at the ports (DR-34): make
  report-tile-nets on run 13 finds none of 2,456 tile output nets above 90%
  of the 0.32 ns limit at SS (worst 0.220 ns), and the output ports read at
  most 0.144 ns (run 12: 0.657 ns at scan_out[15], 0.296 ns on a ring net).
  Repeaters placed before the first global route split the 37 output-port
  and ring nets longer than 130 um (42 cells).
- The own checks of `make signoff` on run 13 pass: make own-checks 8 of 8
  (idle power 3.1% of peak, shift-mode drop 0.429% together, SLVT share
  14.89% of the block, floorplan 25 of 25, four-state, capture pulses on the
  RTL and both final netlists, the W = 8 mutant tests; the clock-path slew
  check does not apply, since no SDC limits clock-path slew), make
  shift-ports at both levels, make scan-shift-final (tile 2 of 2, top 20 of
  20 chains), make flat-timing, and make ir-hold-reports (8 drop runs and 8
  hold reports: func drop at 1.25 times peak 0.457% tile and 0.804% top at
  SS, 0.495% and 0.828% at FF; worst top hold +9.1 and +2.0 ps in func,
  +66.1 and +26.7 ps in shift).
- Hand-off on run 13 (make handoff at e72f242, runs/handoff_4.rst): every
  view of both levels is written and read back (14 of 14 sessions at each
  level), and the port comparison passes at both levels and every corner
  (tile worst 2.3 ps; top 5.3 ps at SS, 5.8 at TT, 6.2 at FF). Hand-off 3
  (d9b226c) had failed the top at SS on scan_out[16] to [18], with every
  top output 8 to 11 ps late in the view: the view session kept the flow
  SDC's 3 fF output load in every clock-to-output table, and the
  integrator's load came on top. The view constraints now drop set_load as
  they drop set_driving_cell. signoff/pending is empty.
- The integration notes give run 13's clock insertion, power and drop, the
  pin map by edge and layer (`make pin-map`; run 13 gives the same tables),
  the supply bumps, and what was not run or checked.
- Mutant survivors: make formal-mutants proves five of the six survivors
  equal to the original RTL, and each proof fails on a mutant that the bench
  kills.
- `make signoff` now runs its parts in streams side by side (the tile's
  sign-off beside the top's flow; the top's sign-off, then flat timing and
  the IR and hold reports, beside the own checks), and make dates the
  checkout's files by content, so that a build folder kept under a new
  checkout keeps its stages (bc39ddc). On a scratch build folder, a second
  fresh clone found the tile's synthesis up to date, and without the
  manifest it synthesized again.
- `bash .ci/run` on a clean clone of bc39ddc, with an empty HOME: 12
  passed, 0 failed. Later commits change the hand-off's top view script,
  comments, documents and signoff/pending only.

Open:

- The tile's views are written from the tile's flow SDC with its 3 fF on
  each output (flow/tile/write_views.tcl), as the top's view was before
  e72f242. On one output measured, they do not hold it: a fresh OpenSTA
  session on the tile's netlist gives beat_out_data[29] 465.5 ps at SS with
  no load and 474.3 ps with 3 fF, the late view 465.5 and 474.1 ps (its
  net, 0.26 fF, is below the load; the top's 5.93 fF net was above it).
  The other outputs were not measured so; the tile's port comparison
  agrees within 0.4 ps on every output.
- The margins are thin: top setup +5.4 ps at SS (op_index[833] into
  u_tile7), top hold +2.0 ps at FF, tile hold +3.1 ps in shift at FF.
- In shift, flat timing leaves 2,331 top endpoints without a constrained
  path, those reached only through the tiles' functional pins, as the
  view-based timing does.
- The routed stages each route every net again, because an incremental
  route of run 11's edits stopped at DRT-1231 on a register pin far from
  every new cell. The cause was not found.
- request_seen in the configuration crossing, a control mutant of the tile,
  survives and differs from the RTL: it loads a frame one core cycle
  earlier, which the interface allows. It stays a known weakness.
