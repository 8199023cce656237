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

The design is **not signed off**. The tile is: rebuilt from a clean build
folder as tile run 5, it gave SIGNOFF PASS with 27 checks passed (sign-off at
b57525c, setup +3.4 ps, hold +3.7 ps). The top's run 8 (flow files of
6419101, sign-off at e72915f) fixed run 7's setup miss between the router
and the merge stage, its slew pin and its gap between flat and view-based
timing, and its port-register skew now passes. It is open on hold at the
lane inputs into the tiles (-42.9 ps at FF) and on 3.0 ps of setup. Every
miss stands in signoff/pending with its figure (see
[What is open](#what-is-open)).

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
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | b57525c, runs/perm_tile_signoff_3.txt |
| Setup, top, sign-off, SS | 0 ps | -3.0 ps, 12 of 10,307 endpoints (u_tile7/ctl_index_valid to read_select[120]); run 7: -23.0 ps | e72915f, runs/perm_top_route_5.rst |
| Hold, top, sign-off, every mode | 0 ps | -42.9 ps at FF, 732 endpoints, lane inputs into the tiles (op_valid[4] into u_tile4); run 7: +5.5 ps on views without the tile's derate | e72915f |
| Slew, top | 0.32 ns | pass, worst pin 0.275 ns; run 7: 1 pin at 0.3506 ns | e72915f |
| Port registers' clock arrival, top | within 50 ps of the mean | pass; run 7: 54.9 ps | e72915f |
| Static IR drop, top | at most 1.8% (its share) | ir passes | e72915f |
| Top routing, LVS | clean | routing and LVS pass | e72915f |
| Top DRC | clean | pass (148 of 740 windows drawn) | e72915f |
| Top power, test=peak, TT | recorded | 97.1 mW for the block (run 7: 94.7 mW) | e72915f, runs/signoff.csv |
| Top detailed route and GDS | 0 violations | 0 after 8 iterations (1 h 20 min at 14 threads); GDS written | 6419101, runs/perm_top_route_5.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 passed; clocks and electrical failed only on their pending rows, which are taken out; slack open | e72915f, runs/perm_top_signoff_5.txt |
| Partitioned latency | at most 5 cycles | 5 | bench, b57525c |
| Full-width latency | at most 10 + B = 18 cycles | 17 | bench, b57525c |
| Partitioned interval per group | 1 cycle | 1 | bench, b57525c |
| Full-width interval | 16 / W = 8 cycles | 8 | bench, b57525c |
| Mutants, tile | 85% of 30, 70% of 20 control | pass | b57525c |
| Mutants, top | 85% of 30, 70% of 20 control | pass (one survivor, proved equal by make formal-mutants) | e72915f |
| Mutant survivors | killed or proved | 5 of 6 proved equal to the RTL (make formal-mutants); request_seen in the crossing differs, within the interface's delivery bound | b57525c |
| Coverage, top | 90% lines and branches or 85% toggles | pass (3 of 3 items) | e72915f |
| Tile utilization | 52% | outline at 52%; 56.9% of the core after layout | e72915f, make own-floorplan |
| Die area | tile at most 6,000 um2, top at most 70,900 um2 | tile 5,939.3 um2, top 69,549 um2 | b57525c, e72915f |
| Channels between tiles | at most 12 um | 8.208 um | 619ead4 |
| Die aspect | about 2:1 | 363.3 x 191.4 um, 1.90:1 | 619ead4 |
| SLVT share | at most 28% of cells | tile 15.69%, top 9.62%, block 14.77% (make own-slvt) | e72915f |
| Shift edge share | at most 30% of flops | 25.9% (make own-floorplan, 25 of 25 items) | e72915f |
| Idle power | at most 15% of peak | 3.02 mW, 3.1% of the 97.1 mW peak (run 7: 3.0%) | e72915f, make own-idle-power |
| Shift-mode IR drop | within the shares | tile 0.049%, top 0.317% at 24.8 mW (run 7: top 1.054%) | e72915f, make own-shift-ir |
| Flat timing across levels | 0 ps | setup -7.1 ps (func SS, the same path as sign-off's); hold -44.8 ps (func FF), -26.3 ps (shift FF); run 7: setup -52.6 ps | e72915f, make flat-timing |
| Scan chains flushed, final netlists | every bit | tile 2 of 2 and top 20 of 20 chains intact | b57525c, make scan-shift-final |
| Four-state and capture pulses | no unknown; 2 core and 1 ring pulse | four-state pass (RTL); capture pulses pass on the RTL and the final tile and top netlists | b57525c, e72915f |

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-clock-eco`, `top-eco`, `top-final` | the top flow, in build/perm_top; `top-grt` stops at global route to judge a run; `top-clock-eco` sets each tile's clock and repairs hold on the routed top, routing only the changed nets again; the ECO then swaps cells of failing paths and slow edges to SLVT |
| `make check-floorplan` | floorplan and scan targets at both levels |
| `make early` | `signoff run --early` at both levels |
| `make own-checks` | idle power, shift-mode IR, SLVT share, clock-path slew, floorplan, four-state, capture-pulse and W = 8 mutant checks |
| `make ir-hold-reports` | shift- and func-mode IR drop at SS and FF, and the hold reports of both modes, in build/handoff/reports |
| `make shift-ports` | the structural proof of the tile views' shift-mode false paths |
| `make flat-timing` | both netlists flat with their SPEF, every mode and corner |
| `make report-tile-nets`, `report-clock-insertion` | slew on every net at a tile output pin, and core_clk arrival by clock gate, mux or port and at each tile, at SS and FF, in build/reports (set REPORT_ODB and REPORT_DIR for another run) |
| `make scan-shift-final` | a random pattern through every chain of both final netlists |
| `make signoff` | both flows, `signoff run` at both levels, every own check, then the IR and hold reports |
| `make handoff` | for each level, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, the SDC of each mode and the scan chain description in build/handoff, each read back in OpenROAD and OpenSTA, and the Liberty compared with the netlist at the ports |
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
  pinned thread counts, and a timing step after the ECO's full route (a
  delayed capture clock on head_match_reg and a hold buffer ahead of
  op_ready_reg) gave SIGNOFF PASS with 27 checks passed at b57525c: setup
  +3.4 ps, hold +3.7 ps (runs/perm_tile_route_2.rst,
  runs/perm_tile_signoff_3.txt). The chain-tail crossing entry now names this
  placement's register.
- Top run 8 (flow files of 6419101, sign-off at e72915f,
  runs/perm_top_route_5.rst, runs/perm_top_signoff_5.txt) fixed run 7's
  three sign-off misses. The router-to-merge setup miss (-23.0 ps) and the
  port-register skew (54.9 ps, now within 50 ps) are gone, because every
  register group and every tile is padded to one insertion target after the
  tree and trimmed at global route; the spine's 27 groups now have their
  means within 41 ps at SS. The slew pin is gone, because tile output nets
  over 60 um are buffered at the pin; sign-off's worst pin reads 0.275 ns.
  The gap between flat and view-based timing is closed to 4.1 ps of setup and
  1.9 ps of hold at FF, because the tile views carry tables over the input
  slew and the derate inside the tile (DR-28, DR-29).
- On run 8: routing, LVS, DRC, IR, power, gatesim, equiv, bench, coverage,
  mutants, crossings, clocks and electrical pass in sign-off (clocks and
  electrical failed only on their stale pending rows, now removed); the scan shift through every
  chain of both final netlists, the capture-pulse check on the RTL and both
  final netlists, SLVT share, the floorplan check, idle power (3.1% of peak)
  and the shift-mode drop (top 0.317%) pass.
- `bash .ci/run` on a clean clone of e72915f (later commits change only
  documents, run records and pending rows): 12 passed, 0 failed.
- Mutant survivors: make formal-mutants proves five of the six survivors
  equal to the original RTL (the operand buffer's three, the compare gate
  and the claimed map), and each proof fails on a mutant that the bench
  kills.

Open:

- Top, in signoff/pending (e72915f):
  - hold on the lane inputs into the tiles, -42.9 ps at FF (op_valid[4]
    into u_tile4, 732 endpoints), -24.2 ps at SS. Adding the tile's own
    derate to the views raised each input's hold value by 24 to 30 ps, and
    the top's tree and global route were built on views without it. The
    lane inputs carry a 450 ps setup and a 0 ps hold budget at the same
    port, and u_tile4's registers arrive 65 ps after the top's port
    registers at SS, so the hold repair of the top cannot pad these paths
    without costing setup. The next run builds the tree on the final views
    and must either bring the tiles within the target on the routed wires or
    give the lane inputs a hold budget in the specification;
  - setup -3.0 ps at SS on 12 endpoints (u_tile7/ctl_index_valid into
    u_spine_router.read_select[120]_reg).
- Flat timing (make flat-timing, e72915f): setup -7.1 ps at SS and hold
  -44.8 ps at FF in func, -26.3 ps at FF in shift, all on the same lane
  input paths as sign-off. The view gives each output's earliest
  clock-to-output the latest delay, 9 to 21 ps kinder than the netlist, and
  this is not corrected in the views.
- The top of run 8 was not built by one uninterrupted make: its tree and
  global route read the tile views before the tile's timing step and derate,
  and the ECO and finish were made with the tree's database marked old. A
  clean `make signoff` has not been run this session, and the make
  dependencies now rebuild the top's tree when the tile views change.
- Tile-net report (make report-tile-nets): seven nets behind pin or port
  buffers read above 90% of the 0.32 ns slew limit in the report (scan_out
  ports up to 0.832 ns over 386 um, ring_data nets between neighbouring
  tiles up to 0.400 ns over 164 um), which sign-off's slew check does not
  list. The difference was not traced.
- Hand-off (make handoff, run 8 and tile run 5): both levels' GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF at each corner, the SDC of each
  mode and the scan chain descriptions are written and read back in
  OpenROAD and OpenSTA without error. The port comparison against each
  level's netlist fails its 10 ps tolerance. The tile's inputs agree within
  1 ps except op_index[109] (up to 15.6 ps), and its outputs' earliest
  clock-to-output is up to 20.7 ps kinder at SS. The top's Liberty is 16 to
  40 ps kinder than its netlist at the inputs, because the top's views do
  not yet carry the derate that the tile's now do. The IR and hold reports
  (make ir-hold-reports) were started on run 8 and had given, when this note
  was written, the func drop at 1.25 times peak of the tile (SS 0.464%, FF
  0.500%) and the top (SS 0.804%, FF 0.827%) and the tile's shift drop at SS
  (0.055%); the top's shift drop and the tile's at FF had not finished.
  doc/release_notes.rst is not written, and no `signoff run --release` was
  made, because the top is not signed off.
- request_seen in the configuration crossing, a control mutant of the tile,
  survives and differs from the RTL: it loads a frame one core cycle
  earlier, which the interface allows. It stays a known weakness.
