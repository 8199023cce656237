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
b57525c, setup +3.4 ps, hold +3.7 ps). The top was built by one make from
synthesis on the final tile views (run 9, 0c3c961), with a new stage that
sets each tile's clock and repairs hold on the routed top. Run 10 is run 9's
routed top with that stage's revised rule (6a41bef) and ends SIGNOFF OPEN
with 27 checks passed. It is 28.2 ps short of setup on the full-width control
loop through the spine and 24.8 ps short of hold at FF on lane inputs into
u_tile7, and four register clock pins read 99.5 ps of slew at TT. Every miss
stands in signoff/pending with its figure (see [What is open](#what-is-open)).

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
| Setup, top, sign-off, SS | 0 ps | -28.2 ps, 3 of 10,307 endpoints (u_tile3/ctl_fw_present through the spine into u_tile7/ctl_open); run 9: -24.0 ps on 20; run 8: -3.0 ps | 6a41bef, runs/perm_top_route_6.rst |
| Hold, top, sign-off, every mode | 0 ps | -24.8 ps at FF, 94 endpoints, and -12.1 ps at TT, lane inputs into u_tile7 (op_valid[7]); met at SS; run 9: -28.9 ps on 132; run 8: -42.9 ps on 732 | 6a41bef |
| Slew, top | 0.32 ns | pass (electrical) | 6a41bef |
| Port registers' clock arrival, top | within 50 ps of the mean | pass | 6a41bef |
| Register clock pin slew, top, TT | at most 60 ps | 99.5 ps on 4 of 3,465 pins (one leaf net of the merge stage), open in signoff/pending; run 8: pass | 6a41bef |
| Static IR drop, top | at most 1.8% (its share) | ir passes | 6a41bef |
| Top routing, LVS | clean | routing and LVS pass | 6a41bef |
| Top DRC | clean | pass (148 of 740 windows drawn) | 6a41bef |
| Top power, test=peak, TT | recorded | 98.07 mW for the block (run 8: 97.1 mW) | 6a41bef, runs/signoff.csv |
| Top detailed route and GDS | 0 violations | 0 after 7 iterations (52 min at 14 threads, run 9), and 0 after 7 in the routed clock and hold stage (1,717 cells added, 13,796 nets routed again, 33 min); GDS written | 0c3c961, 6a41bef, runs/perm_top_route_6.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN (not signed off), 27 passed; slack and clocks open on their pending rows; run 9: SIGNOFF FAIL, 26 passed | 6a41bef, runs/perm_top_signoff_7.txt |
| Partitioned latency | at most 5 cycles | 5 | bench, b57525c |
| Full-width latency | at most 10 + B = 18 cycles | 17 | bench, b57525c |
| Partitioned interval per group | 1 cycle | 1 | bench, b57525c |
| Full-width interval | 16 / W = 8 cycles | 8 | bench, b57525c |
| Mutants, tile | 85% of 30, 70% of 20 control | pass | b57525c |
| Mutants, top | 85% of 30, 70% of 20 control | pass | 6a41bef |
| Mutant survivors | killed or proved | 5 of 6 proved equal to the RTL (make formal-mutants); request_seen in the crossing differs, within the interface's delivery bound | b57525c |
| Coverage, top | 90% lines and branches or 85% toggles | pass (3 of 3 items) | 6a41bef |
| Tile utilization | 52% | outline at 52%; 56.9% of the core after layout | e72915f, make own-floorplan |
| Die area | tile at most 6,000 um2, top at most 70,900 um2 | tile 5,939.3 um2, top 69,549 um2 | b57525c, 6a41bef |
| Channels between tiles | at most 12 um | 8.208 um | 619ead4 |
| Die aspect | about 2:1 | 363.3 x 191.4 um, 1.90:1 | 619ead4 |
| SLVT share | at most 28% of cells | tile 15.69%, top 8.77%, block 14.56% (make own-slvt) | 6a41bef |
| Shift edge share | at most 30% of flops | 25.9% (make own-floorplan, 25 of 25 items) | 6a41bef |
| Idle power | at most 15% of peak | 3.07 mW, 3.1% of the 98.07 mW peak | 6a41bef, make own-idle-power |
| Shift-mode IR drop | within the shares | tile 0.049%, top 0.346% at 24.8 mW, together 0.395% | 6a41bef, make own-shift-ir |
| Flat timing across levels | 0 ps | func setup -29.7 ps (SS), hold -10.8 ps (SS) and -26.1 ps (FF); shift passes (hold +0.4 ps at FF); run 8: setup -7.1 ps, hold -44.8 ps | 6a41bef, make flat-timing |
| Scan chains flushed, final netlists | every bit | tile 2 of 2 and top 20 of 20 chains intact | 6a41bef, make scan-shift-final |
| Four-state and capture pulses | no unknown; 2 core and 1 ring pulse | four-state pass (RTL); capture pulses pass on the RTL and the final tile and top netlists | 6a41bef |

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
  (runs/perm_tile_route_2.rst, runs/perm_tile_signoff_3.txt).
- Top run 9 was built by one make from synthesis to GDS on the final tile
  views, at 14 threads (flow files of 0c3c961). Its tree and global route
  read the views with the tile's derate, which run 8's did not.
- A new stage sets each tile's clock on the routed, extracted top and
  repairs hold there (make top-clock-eco, DR-30, runs/perm_top_route_6.rst).
  On run 9 it routed its edits again with 0 violations in 32 minutes, and
  hold at the lane inputs went from run 8's -42.9 ps at FF on 732 endpoints
  to -28.9 ps on 132. Run 10 is run 9's routed top with the stage's revised
  rule (6a41bef), which leaves a tile where no move gives it room: hold
  -24.8 ps at FF on 94 endpoints, hold at SS met.
- On run 10, sign-off passes 27 checks, among them routing, LVS, DRC (148
  of 740 windows), IR, power (98.07 mW), gatesim, equiv, bench, coverage,
  mutants, crossings, electrical and port-register skew (6a41bef,
  runs/perm_top_signoff_7.txt). The chain-tail crossing entry names this
  placement's register (held_data[1]_reg of chain 19).
- Own checks on run 10 (6a41bef): the scan shift through every chain of both
  final netlists, the capture pulses on the RTL and both final netlists,
  SLVT share (block 14.56%), the floorplan check (25 of 25), idle power
  (3.1% of peak) and the shift-mode drop (top 0.346%) pass; four-state
  (RTL) passed on run 9 and was not rerun. The floorplan check now follows
  a lane port through up to ten buffers and counts the routed stage's hold
  buffers with the flow's own.
- The top's hand-off views carry the derate at each input, as the tile's
  do. On run 9 the top's inputs agree with its netlist within 5 ps at SS
  (698f036, make handoff).
- `bash .ci/run` on a clean clone of 9fdd91d (later commits change only
  documents, run records and pending rows): 12 passed, 0 failed.
- Mutant survivors: make formal-mutants proves five of the six survivors
  equal to the original RTL, and each proof fails on a mutant that the bench
  kills.

Open:

- Top, in signoff/pending (6a41bef):
  - setup -28.2 ps at SS on 3 endpoints, the full-width control loop from
    u_tile3's ctl_fw_present through the spine's AND and OR tree into
    u_tile7's ctl_open (DR-31). On run 9 the same loop from u_tile3 back
    into u_tile3 read -24.0 ps: the spine takes about 560 ps on SLVT cells
    and wire buffers, against the 370 ps that the specification's budget
    gives it, and a move of a tile's clock trades it against the lane
    inputs' hold. It needs the spine's share placed shorter or the loop
    retimed by a register in the spine (an RTL change, with this report as
    its reason);
  - hold -24.8 ps at FF on 94 endpoints and -12.1 ps at TT, lane inputs into
    u_tile7 (op_valid[7]), whose setup runs out before their hold is
    repaired: u_tile7's op_valid window is 39 ps (setup at SS plus hold at
    FF), and u_tile7 cannot move earlier without costing the loop above;
  - register clock pin slew 99.5 ps at TT (at most 60 ps) on four merge
    registers of one leaf net, whose BUFx8 also drives a far copy of the
    leaf buffer 147 um away; run 8's tree passed this item.
- Flat timing (make flat-timing, 6a41bef): setup -29.7 ps at SS on the loop
  (u_tile3/ctl_fw_present_reg into u_tile7/op_ready_reg), hold -26.1 ps at
  FF and -10.8 ps at SS (op_index[783] into u_tile6's operand buffer, which
  sign-off's view-based timing meets). Shift passes at every corner (hold
  +0.4 ps at FF; run 8 -26.3 ps).
- Runs 9 and 10 are worse than run 8 before the new stage: the views'
  higher hold values made the tree's hold repair insert 3,875 buffers (run
  8: 2,046), and global route ended 30 ps short of setup on the control
  paths between the tiles and the spine. The tiles' registers should be
  clocked a little before the spine's mean at the tree already, so that the
  lane inputs meet hold without buffers, and the loop of DR-31 needs its fix
  before the next full run.
- Tile-net report (make report-tile-nets, run 8): seven nets behind pin or
  port buffers read above 90% of the 0.32 ns slew limit in the report, which
  sign-off's slew check does not list. The difference was not traced.
- Hand-off (make handoff on run 9, at 0c3c961 with the top views of
  698f036): the views of both levels were written. The views' earliest
  clock-to-output is still the latest delay, up to 16.0 ps kinder than the
  netlist on the top's lane outputs and 37.8 ps on scan_out[19] at SS, so
  the port comparison fails on outputs at both levels, and make stopped
  there: the read-backs were not run on runs 9 and 10 (on run 8 every view
  was read back without error), and make handoff was not run on run 10.
  doc/release_notes.rst is not written, and no `signoff run --release` was
  made, because the top is not signed off. The IR and hold reports (make
  ir-hold-reports) were not run on runs 9 and 10.
- request_seen in the configuration crossing, a control mutant of the tile,
  survives and differs from the RTL: it loads a frame one core cycle
  earlier, which the interface allows. It stays a known weakness.
