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

Release 1.0 was signed off at bc39ddc: one `make signoff` from a clean
checkout (runs/make_signoff_1.rst) gave SIGNOFF PASS at both levels, the tile
with 28 checks passed and the top with 30, and every own script passed.
Since then the capture-mode constraints bound the fall of scan_en into every
scan enable, clock gate and clock mux (the tile with a budget from its clock,
the top as an asynchronous input, runs/capture_entry_1.rst and
runs/capture_entry_2.rst), and test=shift fills every chain with random data
before its measured window (f8c1fde). **Both levels are signed off again** on
these files, on a tile and a top that make rebuilt from an empty build
folder: the tile at bc7f899 with SIGNOFF PASS, 27 passed (28 with
--release), the top at 2e404e8 with SIGNOFF PASS, 29 passed (30 with --release).

## Targets and results

Figures at SLICE_WIDTH = 2. Each names the commit of the run that gave it.
Sign-off figures are the sign-off command's own. The clean `make signoff` at
bc39ddc (runs/make_signoff_1.rst) gave every figure of release 1.0 below
again, unchanged, on databases bit-identical to tile run 6's and top run
13's. The tile and top rebuilt since (tile run 8, top run 15) give the same
sign-off figures; rows that name bc7f899, 2e404e8 or later come from their
sign-off and checks on the current files.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block size | about 186,000 cells | 186,305 at synthesis (tile 20,993 x 8, spine 18,361); tile run 6 synthesized 21,012, top run 13 20,418 cells at the top | bffc869, runs/perm_tile_synthesis.rst; dd29fa0, b6153d3 |
| Setup, tile, sign-off, every mode and corner | 0 ps | +7.8 ps (tile run 5: +3.4 ps) | dd29fa0, runs/perm_tile_trial_1.rst |
| Hold, tile, sign-off, every mode and corner | 0 ps | +3.1 ps (shift, FF) | dd29fa0 |
| Tile routing, LVS, DRC | clean | routing, LVS and DRC pass (DRC drawn on 36 of 72 windows) | dd29fa0 |
| Static IR drop, tile | at most 0.6% (its share of 3% at 1.25 x peak) | VDD 0.42%, VSS 0.46% | dd29fa0 |
| Tile power, test=peak, TT | recorded | 11.00 mW | dd29fa0, runs/signoff.csv |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed, with --record; with --release, SIGNOFF PASS, 28 passed, the record check among them (release 1.0 at bc39ddc: 28 and 28) | bc7f899, runs/perm_tile_signoff_6.txt, runs/perm_tile_release_4.txt |
| Capture entry (fall of scan_en), tile, sign-off | 0 ps | setup +263.9 ps at SS, +498.9 ps at TT, +623.5 ps at FF; hold +80.7 ps at SS, +29.6 ps at FF | bc7f899, runs/capture_entry_1.rst |
| Capture entry, top, sign-off | 0 ps | setup +194.2 ps at SS, +545.8 ps at TT, +752.1 ps at FF (u_tile3/scan_en, through a 1.7 ns repeater tree); no hold check, since scan_en changes only with the clocks stopped | 2e404e8, runs/capture_entry_2.rst, runs/perm_top_capture_entry_2.txt |
| Core controller's synchronizer clock, top (the top's capture bound rests on it) | under 770 ps after the core_clk pin | 698.6 ps at SS, 512.1 ps at TT, 405.5 ps at FF (make capture-sync-clock) | e2dc2e2 on the top's sign-off extraction |
| Capture entry, flat across levels | 0 ps | +125.4 ps at SS, +511.6 ps at TT, +743.5 ps at FF (u_tile3's core clock mux select, held to the bound with no clock credit) | e2dc2e2, make flat-timing |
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
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, with --record; with --release, SIGNOFF PASS, 30 passed, the record check among them (release 1.0 at bc39ddc: 30 and 30) | 2e404e8, runs/perm_top_signoff_11.txt, runs/perm_top_release_3.txt |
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
| Shift-mode IR drop, test=shift with every chain full of random data | within the shares (tile 0.6%, top 1.8%) | TT: tile 0.042% at 2.219 mW, top 0.357% at 20.99 mW for the block, together 0.399% (make own-shift-ir); SS: tile 0.049%, top 0.377% at 20.26 mW; FF: tile 0.045%, top 0.408% at 27.38 mW (make ir-hold-reports) | own-shift-ir at 1c81ff8, ir-hold-reports at e2dc2e2, on the rebuilt databases |
| Hold in shift mode, sign-off | 0 ps | top +66.1 ps at SS, +26.7 ps at FF; tile +25.6 ps at SS, +3.1 ps at FF (make ir-hold-reports, from the sign-off runs) | 2e404e8, bc7f899 |
| Flat timing across levels | 0 ps | met in every mode and corner: setup +8.5 ps (func, SS), hold +2.0 ps (FF); in shift without the tiles' functional-pin paths, which the views also leave out and make shift-ports proves false (timed anyway at release 1.0: -5.9 ps at FF); run 12: func hold -1.0 ps | e2dc2e2 on the sign-off extraction of both levels, make flat-timing |
| Scan chains flushed, final netlists | every bit | tile 2 of 2 and top 20 of 20 chains intact | b6153d3, make scan-shift-final |
| Four-state and capture pulses | no unknown; 2 core and 1 ring pulse | four-state pass; capture pulses pass on the RTL and the final tile and top netlists | b6153d3, make own-checks |
| Hand-off port comparison | within 1% of the clock period | passes at both levels and every corner, scan_en now among the ports: tile worst 2.3 ps, top worst 8.5 ps at SS, 7.5 at TT, 6.8 at FF, each at scan_en (hand-off 4, without scan_en: top 5.3 ps at SS) | 0c52f2c on the rebuilt databases, make handoff; runs/capture_entry_2.rst |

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
| `make capture-sync-clock` | at each corner of the top's sign-off extraction, how late the core controller's scan_en synchronizer takes its clock after the earliest clock of any endpoint of scan_en, against the allowance that the top's capture bound leaves |
| `make ir-hold-reports` | shift- and func-mode IR drop at SS and FF, and the hold reports of both modes, in build/handoff/reports |
| `make shift-ports` | the structural proof of the tile views' shift-mode false paths |
| `make flat-timing` | both netlists flat with their SPEF, every mode and corner |
| `make report-tile-nets`, `report-clock-insertion` | slew on every net at a tile output pin, and core_clk arrival by clock gate, mux or port and at each tile, at SS and FF, in build/reports (set REPORT_ODB and REPORT_DIR for another run) |
| `make pin-map` | the top's pins by edge and layer, the bit order in a lane and the supply straps, in build/reports/pin_map.rst |
| `make scan-shift-final` | a random pattern through every chain of both final netlists |
| `make signoff` | both flows, `signoff run` at both levels, every own check, flat timing and the IR and hold reports; the tile's sign-off runs beside the top's flow, and the top's sign-off, then flat timing and the IR and hold reports, beside the own checks, each stream logging to build/signoff_logs |
| `make handoff` | for each level, GDS, LEF, Liberty at SS, TT and FF (a late view for max and an early view for min), netlist, SPEF at each corner, the SDC of each mode and the scan chain description in build/handoff, each read back in OpenROAD and OpenSTA, and the Liberty compared with the netlist at the ports |
| `make capture-entry-proof` | SBY proof that the clock controllers pass no pulse until three edges after taking the fall of scan_en, the reason for the capture SDCs' bounds, also run on a bad input |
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

- The interface guide (Miss and prefetch times) now states the partitioned
  miss latency as the one rule that the design follows: the result comes 56
  cycles after acceptance, or 58 cycles after the edge at which the group's
  previous operand enters the input array, whichever is later (cc04cfc). The
  earlier text counted from the previous operand's acceptance and was wrong
  where that operand had waited. The rule was checked against the
  partitioned miss schedule in the design plan, not by a new simulation. The
  change is to the documents alone; no design, test or layout changed, so
  every figure below stands.
- The fall of scan_en into capture is timed at both levels and signed off.
  The tile's capture SDC gives it a budget of 1,800 ps from the tile's mean
  clock arrival and three core_clk cycles; the tile's sign-off at bc7f899
  gives SIGNOFF PASS, 27 passed (28 with --release), capture_entry setup
  +263.9 ps at SS, +498.9 at TT, +623.5 at FF, hold +80.7 and +29.6 ps. The
  top's first sign-off with the same clocked form failed only clocks: every
  scan flop that scan_en reaches became a port register, 81 of 3,433 more
  than 50 ps from the mean at SS. The top's capture SDC now treats scan_en
  as the asynchronous input that it is (the controllers synchronize it):
  2,200 ps from the port plus the endpoint's clock latency to every core_clk
  endpoint, the same to the core_clk mux selects, 10 ns to the ring's
  (5c645de). The top's sign-off at 2e404e8 gives SIGNOFF PASS, 29 passed,
  and 30 with --release; capture_entry setup +194.2 ps at SS, +545.8 at TT,
  +752.1 at FF, into u_tile3 (runs/capture_entry_2.rst). make
  capture-entry-proof proves the controllers' three-edge wait, and make
  capture-sync-clock checks the one clock assumption of the top's bound (the
  core controller's first stage clocked under 770 ps after the core_clk pin:
  698.6 ps at SS, 512.1 at TT, 405.5 at FF), and fails at an allowance of
  600 ps. Flat timing passes in every mode and corner (setup +8.5 ps, hold
  +2.0 ps, capture_entry +125.4 ps at SS), and fails without the bound.
- Hand-off (0c52f2c): scan_en is now in the port comparison at both levels,
  with the views' mux checks on the netlist side given the cycle that the
  views' arcs count; both levels pass at every corner (top worst 8.5 ps at
  SS, at scan_en). The read-back takes the capture SDCs' mux select
  endpoints as expected warnings, each counted, and fails on any other.
- test=shift fills every chain with random data before its measured window
  (f8c1fde: 2,048 shift cycles a group, longer than the longest chain's
  1,786 flops). Shift-mode drop with that workload, make own-shift-ir on the
  rebuilt databases at TT: tile 0.042% at 2.219 mW, top 0.357% at
  20.99 mW for the block, together 0.399% (the earlier, shorter window
  gave 0.429% at 24.8 mW; why the full load draws less was not analysed).
- make ir-hold-reports on the sign-off runs (e2dc2e2): shift-mode drop with
  that workload at SS tile 0.049% and top 0.377% at 20.26 mW, at FF 0.045%
  and 0.408% at 27.38 mW; func drop at 1.25 times peak as at release 1.0
  (top 0.804% at SS, 0.828% at FF); shift hold +66.1 ps at SS and +26.7 ps
  at FF at the top, +3.1 ps at FF in the tile.
- `bash .ci/run` on a clean clone of cc04cfc with an empty HOME: 13
  passed, 0 failed, in about 10 minutes. Later commits change the README
  only.
- Own checks on the rebuilt databases: 8 of 8, scan-shift-final (tile 2 of
  2, top 20 of 20 chains), shift-ports at both levels and the capture entry
  proof pass.

Open:

- The implementation constraints still launch scan_en on the shift clocks
  only, so the flow does not see the capture bound. The layout meets it as
  built, with +194.2 ps at SS at the top.
- The top's capture bound rests on the core controller's synchronizer
  taking its clock under 770 ps after the core_clk pin; at SS it takes it at
  698.6 ps, 71.4 ps inside. make capture-sync-clock checks it, but the flow
  does not hold it.
- The tile's capture budget (1,800 ps) is set by hand from the top; at SS
  the routed top brings the fall to u_tile3's pin 1,716 ps after that
  tile's mean arrival. Nothing checks the two against each other; the top's
  sign-off times the whole path through the tile's views.
- The tile's views are written from the tile's flow SDC with its 3 fF on
  each output (flow/tile/write_views.tcl). On one output measured, they do
  not hold it (beat_out_data[29], 465.5 ps at SS in the view and the
  netlist without load); the other outputs were not measured so.
- The margins are thin: top setup +5.4 ps at SS, top hold +2.0 ps at FF,
  tile hold +3.1 ps in shift at FF.
- In shift, flat timing leaves 2,331 top endpoints without a constrained
  path, those reached only through the tiles' functional pins, as the
  view-based timing does.
- The routed stages each route every net again, because an incremental
  route of run 11's edits stopped at DRT-1231 on a register pin far from
  every new cell. The cause was not found.
- The testbench times a partitioned miss exactly (by the rule's gap from the
  previous acceptance) only when no earlier miss of its group is still
  outstanding; a miss accepted while one is, the interface guide's cases
  after an operand that waited among them, is checked for its data and order
  but not for its latency.
- request_seen in the configuration crossing, a control mutant of the tile,
  survives and differs from the RTL: it loads a frame one core cycle
  earlier, which the interface allows. It stays a known weakness.
