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
gives SIGNOFF PASS with 29 checks passed (setup +1.1 ps at SS, hold +2.6 ps at FF). Flat timing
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
| Setup, top, sign-off, SS | 0 ps | -15.9 ps, 8 of 10,307 endpoints (the merge router's beat address registers into the merge stage's beat_in_data registers); run 10: -28.2 ps on the full-width loop, now met | 90550e3, runs/perm_top_route_7.rst |
| Hold, top, sign-off, every mode | 0 ps | -9.7 ps at FF, 3 endpoints, the op_valid and op_index inputs of u_tile0 and u_tile4 (worst op_valid[0]); met at TT and SS; run 10: -24.8 ps on 94 | 90550e3 |
| Slew, top | 0.32 ns | 0.341 ns at SS on one pin (clone_1_clock_gate_8/SE, 157 um from its driver), electrical fails; run 10: pass | 90550e3 |
| Port registers' clock arrival, top | within 50 ps of the mean | pass | 90550e3 |
| Register clock pin slew, top, TT | at most 60 ps | pass (run 10: 99.5 ps on 4 pins); the clocks check failed only because the item's row was still in signoff/pending after it passed, and the row is now removed | 90550e3 |
| Static IR drop, top | at most 1.8% (its share) | ir passes (VDD 0.77%, VSS 0.70% in sign-off's log) | 90550e3 |
| Top routing, LVS | clean | routing and LVS pass | 90550e3 |
| Top DRC | clean | pass (148 of 740 windows drawn) | 90550e3 |
| Top power, test=peak, TT | recorded | 97.69 mW for the block (run 10: 98.07 mW) | 90550e3, runs/signoff.csv |
| Top detailed route and GDS | 0 violations | 0 after 7 iterations (48 min at 14 threads), and 0 after 7 in the routed clock and hold stage, which routes every net again (110 cells added, 46 min); GDS written | 90550e3, runs/perm_top_route_7.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL (not signed off), 26 passed; failed: electrical (one slew pin) and clocks (its stale pending row); open: slack; run 10: SIGNOFF OPEN, 27 passed | 90550e3, runs/perm_top_signoff_8.txt |
| Partitioned latency | at most 5 cycles | 5 | bench, b57525c |
| Full-width latency | at most 10 + B = 18 cycles | 17 | bench, b57525c |
| Partitioned interval per group | 1 cycle | 1 | bench, b57525c |
| Full-width interval | 16 / W = 8 cycles | 8 | bench, b57525c |
| Mutants, tile | 85% of 30, 70% of 20 control | pass | b57525c |
| Mutants, top | 85% of 30, 70% of 20 control | pass | 90550e3 |
| Mutant survivors | killed or proved | 5 of 6 proved equal to the RTL (make formal-mutants); request_seen in the crossing differs, within the interface's delivery bound | b57525c |
| Coverage, top | 90% lines and branches or 85% toggles | pass (3 of 3 items) | 90550e3 |
| Tile utilization | 52% | outline at 52%; 56.9% of the core after layout | e72915f, make own-floorplan |
| Die area | tile at most 6,000 um2, top at most 70,900 um2 | tile 5,939.3 um2, top 69,549 um2 | b57525c, 90550e3 |
| Channels between tiles | at most 12 um | 8.208 um | 619ead4 |
| Die aspect | about 2:1 | 363.3 x 191.4 um, 1.90:1 | 619ead4 |
| SLVT share | at most 28% of cells | tile 15.69%, top 10.03%, block 14.79% (make own-slvt) | 90550e3 |
| Shift edge share | at most 30% of flops | 25.9% (make own-floorplan, 25 of 25 items) | 90550e3 |
| Idle power | at most 15% of peak | 3.04 mW, 3.1% of the 97.69 mW peak | 90550e3, make own-idle-power |
| Shift-mode IR drop | within the shares | tile 0.049%, top 0.435% at 24.7 mW, together 0.484% | 90550e3, make own-shift-ir |
| Flat timing across levels | 0 ps | func setup -15.9 ps (SS, the sign-off path), hold -11.9 ps (FF), met at SS and TT; shift hold -18.3 ps (SS), -16.4 ps (TT), -16.8 ps (FF) on lane inputs whose pin wire the tile's views count twice; run 10: setup -29.7 ps, hold -26.1 ps | 90550e3, make flat-timing |
| Scan chains flushed, final netlists | every bit | tile 2 of 2 and top 20 of 20 chains intact | 90550e3, make scan-shift-final |
| Four-state and capture pulses | no unknown; 2 core and 1 ring pulse | four-state pass (RTL, 0c3c961, not rerun since); capture pulses pass on the RTL and the final tile and top netlists (90550e3) | 0c3c961, 90550e3 |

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-clock-eco`, `top-eco`, `top-final` | the top flow, in build/perm_top; `top-grt` stops at global route to judge a run; `top-clock-eco` sets each tile's clock and repairs hold on the routed top, then routes the top again on its kept global route; the ECO then swaps cells of failing paths and slow edges to SLVT |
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
- The full-width control loop (DR-31). Its 23 gates are now held for global
  placement on the spine's centre line between the tiles' control pins, which
  bounds the loop at about 294 um of wire instead of 455 um. At placement the
  loop's slack went from +14.7 to +83.8 ps, and in top run 11 (90550e3,
  runs/perm_top_route_7.rst) it is no longer among the failing paths (run 10:
  -28.2 ps). The tiles could then move their clocks earlier on the routed top,
  and hold at the lane inputs went from -24.8 ps on 94 endpoints to -9.7 ps
  on 3.
- The register clock pin slew (run 10: 99.5 ps at TT). post_cts.tcl now
  feeds a distant copy of a leaf buffer from one level higher in the tree
  when its parent net also drives registers. The item passes in run 11.
- On run 11, sign-off passes 26 checks, among them routing, LVS, DRC (148 of
  740 windows), IR, power (97.69 mW), gatesim, equiv, bench, coverage,
  mutants, crossings and port-register skew (90550e3,
  runs/perm_top_signoff_8.txt).
- Own checks on run 11 (90550e3): the scan shift through every chain of both
  final netlists, the capture pulses on the RTL and both final netlists, SLVT
  share (block 14.79%), the floorplan check (25 of 25), idle power (3.1%
  of peak) and the shift-mode drop (top 0.435%) pass.
- `bash .ci/run` on a clean clone of aee42ba (later commits change only
  documents): 12 passed, 0 failed.
- The hand-off writes an early Liberty view beside each late view, for
  `read_liberty -min`, and the port comparison reads the pair (3283a09). On
  the tile and run 10's top, every output now agrees with the netlist within
  2.2 ps at the tile and 9.2 ps at the top (before the change, up to 20.7 ps
  at the tile and 37.8 ps on run 9's top).
- The integration notes give the pin map by edge and layer (generated by
  `make pin-map`), the supply bumps, power and drop, and what was not run or
  checked (5b85b2b).
- Mutant survivors: make formal-mutants proves five of the six survivors
  equal to the original RTL, and each proof fails on a mutant that the bench
  kills.

Open:

- Top, in signoff/pending (run 11, 90550e3):
  - setup -15.9 ps at SS on 8 endpoints, from the merge router's beat
    address registers through a 33-buffer net along the spine into the merge
    stage's beat_in_data registers. Both clock gates' groups are padded to
    one mean, but their registers spread by about 56 ps each, and this path
    meets the latest router register and the earliest merge register (115
    ps apart at SS with the late and early derates). It needs a pad on the
    merge gate's branch near these registers or the address net split by
    group, judged on the routed top;
  - hold -9.7 ps at FF on 3 endpoints, the op_valid and op_index inputs of
    u_tile0 and u_tile4, whose core_clk pins still arrive latest (301 to 303
    ps at SS against 257 to 290 ps) after the routed stage moved them 50 ps
    earlier, as far as their setup allowed;
  - slew 0.341 ns at SS on clone_1_clock_gate_8/SE (at most 0.32 ns), 157 um
    of unbuffered wire from its driver. The electrical check failed on it,
    and with the clocks check's stale row this made run 11's verdict SIGNOFF
    FAIL. The item is now listed in signoff/pending.
- Flat timing (make flat-timing, 90550e3): setup -15.9 ps at SS (the
  sign-off path), hold -11.9 ps at FF in func, and hold -18.3 ps at SS in
  shift on op_index[893] into u_tile7. Sign-off's view-based timing meets the
  shift paths. The tile's input buffers for op_index[109] and four
  neighbours were placed 89 to 114 um from their pins, and the views count
  that pin wire twice, so they are about 15 ps optimistic for hold on those
  pins. The fix holds the tile's port buffers at their pins, which rebuilds
  the tile, its views and the top.
- The routed clock and hold stage now routes every net again (46 minutes
  on run 11, against 33 on run 10), because run 11's incremental route of
  its edits stopped at DRT-1231 on a register pin far from every new cell.
  The cause was not found. Run 11's stage was finished by running the stage's route command by
  hand with the make recipe's environment, on the edits that its first
  command wrote.
- A full `make signoff` from a clean checkout has not been run: the top was
  placed again from run 9's synthesis and floorplan in build/, and the tile
  is tile run 5's.
- Hand-off on run 11 (make handoff at 889e42c, runs/handoff_1.rst): both
  levels' views were written and every read-back session passed, but the
  port comparison fails. At the tile, op_index[109] and four neighbours
  differ by 10.2 to 15.6 ps (the double-counted pin wire above). At the top
  at SS, the latest clock-to-output of scan_out[16] to [18] is 10.2 to 10.6
  ps later in the view than in the netlist (pessimistic, not traced), and TT
  and FF pass. The IR and hold reports (make ir-hold-reports, in
  build/handoff/reports) give the func drop at 1.25 times peak as 0.464%
  (tile) and 0.811% (top) at SS and 0.500% and 0.835% at FF, and the worst
  hold slack as tile +26.4 ps (SS) and +5.8 ps (FF) in func, +26.4 and +3.7
  ps in shift, top +4.4 ps (SS) and -9.7 ps (FF) in func, +65.8 and +26.2
  ps in shift. The shift-mode drop is 0.055% and 0.054% in the tile and
  0.457% and 0.499% at the top (SS and FF). doc/release_notes.rst is written as not signed
  off, and no `signoff run --release` was made at the top.
- Tile-net report (make report-tile-nets, run 11): four nets read above 90%
  of the 0.32 ns slew limit at SS in the report, which sign-off's slew check
  does not list. Three are the scan_out port nets behind their output
  buffers (up to 0.652 ns over 384 um to scan_out[15]) and one is a ring net
  between neighbouring tiles (0.294 ns over 164 um, u_tile5 to u_tile4). The
  difference from sign-off was not traced (run 8: seven nets).
- request_seen in the configuration crossing, a control mutant of the tile,
  survives and differs from the RTL: it loads a frame one core cycle
  earlier, which the interface allows. It stays a known weakness.
