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

The design is **not signed off**. The tile is: its full sign-off run gave
SIGNOFF PASS with 26 checks passed (5ad5a5e). The top (run 7, sign-off at
73426d0) ended SIGNOFF FAIL with 25 checks passed. Its static drop and
clock-pin slew, which failed in run 6, pass; the command failed them again
only for their pending rows, which are now taken out. Open are setup
-23.0 ps on 10 endpoints, one slew pin at 0.3506 ns, and two port registers
whose clock arrives 54.9 ps from the mean against 50 ps. Every miss stands in
signoff/pending with its figure (see [What is open](#what-is-open)).

## Targets and results

Figures at SLICE_WIDTH = 2. Each names the commit of the run that gave it.
Sign-off figures are the sign-off command's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block size | about 186,000 cells | 186,305 at synthesis (tile 20,993 x 8, spine 18,361); 215,983 cells with signal pins after layout (eight final tiles, the top after its tree) | bffc869, runs/perm_tile_synthesis.rst; fa90a90 |
| Setup, tile, sign-off, every mode and corner | 0 ps | +1.7 ps (fa90a90 before ECO 2: -21.5 ps) | 5ad5a5e, runs/perm_tile_eco_2.rst |
| Hold, tile, sign-off, every mode and corner | 0 ps | +2.5 ps (fa90a90: -6.6 ps at FF) | 5ad5a5e |
| Tile routing, LVS, DRC | clean | routing pass, LVS pass, DRC pass (36 of 72 windows drawn) | 5ad5a5e |
| Static IR drop, tile | at most 0.6% (its share of 3% at 1.25 x peak) | VDD 0.40%, VSS 0.45% | 5ad5a5e |
| Tile power, test=peak, TT | recorded | 10.8 mW | 5ad5a5e |
| Setup, top, sign-off, SS | 0 ps | -23.0 ps, 10 of 10,307 endpoints (u_beat.address[0] to beat_in_data[22]), func and capture; run 6: -13.4 ps, 4 endpoints (op_valid into the tiles, which now pass) | 73426d0, runs/perm_top_signoff_4.txt |
| Hold, top, sign-off, every mode | 0 ps | +5.5 ps (run 6: +7.9 ps) | 73426d0 |
| Slew and clock-pin slew, top | 0.32 ns; 60 ps at TT on clock pins | 1 pin over at SS (0.3506 ns, a net driven by u_tile2); clock pins pass; run 6: 9 pins (0.3561 ns) and 2 clock pins (61.4 ps) | 73426d0 |
| Port registers' clock arrival, top | within 50 ps of the mean | 54.9 ps on 2 of 7 (u_spine_router.u_loop.assigned[46]_reg at 721.3 ps, mean 666.4 ps); run 6 passed | 73426d0 |
| Static IR drop, top | at most 1.8% (its share) | VDD 1.05%, VSS 1.15%; run 6: VSS 2.53% (one row) | 73426d0, runs/perm_top_route_4.rst |
| Top routing, LVS, DRC | clean | routing, LVS and DRC pass | 73426d0 |
| Top power, test=peak, TT | recorded | 94.7 mW for the block (tiles 8 x 10.8 mW) | 73426d0 |
| Top detailed route and GDS | 0 violations | 0 after 7 iterations (1 h 22 min at 14 threads); GDS written | 73426d0, runs/perm_top_route_4.rst |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 passed | 5ad5a5e, runs/perm_tile_signoff_2.txt |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 passed; ir failed on its stale pending row only, clocks on the port-register skew; slack and electrical open | 73426d0, runs/perm_top_signoff_4.txt |
| Partitioned latency | at most 5 cycles | 5 | bench, 73426d0 |
| Full-width latency | at most 10 + B = 18 cycles | 17 | bench, 73426d0 |
| Partitioned interval per group | 1 cycle | 1 | bench, 73426d0 |
| Full-width interval | 16 / W = 8 cycles | 8 | bench, 73426d0 |
| Mutants, tile | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | 5ad5a5e |
| Mutants, top | 85% of 30, 70% of 20 control | pass (one survivor, 29 of 30) | 73426d0 |
| Coverage, top | 90% lines and branches or 85% toggles | pass (3 of 3 items) | ffe6290 |
| SLVT share | at most 28% of cells | tile 15.73%, top 10.11%, block 14.90% (scripts/checks/slvt_share.py on both final databases) | 73426d0 |
| Tile utilization | 52% | outline at 52%; 56.2% of the core after layout | 5ad5a5e, check_floorplan.py |
| Channels between tiles | at most 12 um | 8.208 um | 619ead4 |
| Die aspect | about 2:1 | 363.3 x 191.4 um, 1.90:1 | 619ead4 |
| Shift edge share | at most 30% of flops | 25.9% (final top, check_floorplan.py) | 73426d0 |
| Idle power | at most 15% of peak | 2.84 mW, 3.0% of the 94.7 mW peak | 73426d0 |
| Shift-mode IR drop | within the shares | tile 0.047%, top 1.054% (run 6: 2.324%), at 24.7 mW | 73426d0 |
| Clock-path slew | the SDC's limit | no SDC limits clock slew; the check says it does not apply | 619ead4 |
| Flat timing across levels | 0 ps | setup -52.6 ps (tile to tile through the spine, func SS); hold -10.9 ps (func FF), -39.8 ps (shift FF, at the top's ports); run 6: +3.8 and -51.7 ps | 73426d0, make flat-timing |
| Scan chains flushed, final netlists | every bit | tile 2 of 2 chains and top 20 of 20 intact | 619ead4, make scan-shift-final |
| Four-state and capture pulses | no unknown; 2 core and 1 ring pulse | four-state pass (RTL, Icarus, 233569c); capture pulses pass (RTL, final tile and top netlists) | 619ead4 |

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
| `make tile-place`, `tile-cts`, `tile-route`, `tile-eco`, `tile-final` | the tile flow, in build/perm_tile |
| `make tile-abstract` | the tile's LEF and its slow, typical and fast Liberty, one corner a session |
| `make top-place`, `top-cts`, `top-route`, `top-eco`, `top-final` | the top flow, in build/perm_top; the ECO swaps cells of failing paths and slow edges to SLVT |
| `make check-floorplan` | floorplan and scan targets at both levels |
| `make early` | `signoff run --early` at both levels |
| `make own-checks` | idle power, shift-mode IR, SLVT share, clock-path slew, floorplan, four-state, capture-pulse and W = 8 mutant checks |
| `make ir-hold-reports` | shift- and func-mode IR drop at SS and FF, and the hold reports of both modes, in build/handoff/reports |
| `make shift-ports` | the structural proof of the tile views' shift-mode false paths |
| `make flat-timing` | both netlists flat with their SPEF, every mode and corner |
| `make report-tile-nets`, `report-clock-insertion` | slew on every net at a tile output pin, and core_clk arrival by clock gate, mux or port and at each tile, at SS and FF, in build/reports (set REPORT_ODB and REPORT_DIR for another run) |
| `make scan-shift-final` | a random pattern through every chain of both final netlists |
| `make signoff` | both flows, `signoff run` at both levels, every own check, then the IR and hold reports |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and scan chain descriptions in build/handoff |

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
- The tile is signed off. ECO 2 (found on the extracted wires, routed again in
  full from its kept placement, then a slew step) gave SIGNOFF PASS with 26
  checks passed at 5ad5a5e: setup +1.7 ps, hold +2.5 ps, scan outputs
  buffered (runs/perm_tile_eco_2.rst, runs/perm_tile_signoff_2.txt).
- Top run 7 (flow files and ECO of 73426d0, the tile of 5ad5a5e) routed with
  0 violations and ended SIGNOFF FAIL with 25 checks passed at 73426d0
  (runs/perm_top_route_4.rst, runs/perm_top_signoff_4.txt). Against run 6
  it fixed the static drop (VSS 2.53% to 1.15%, VDD 1.05%; the grid now
  reaches the spine's last rails), the clock-pin slew (far registers get a
  copy of their leaf buffer), the lane-input setup into the tiles (one
  buffer ahead of each tile's core_clk pin) and eight of the nine slew pins
  (a 35% margin for the slew repair at global route). DRC, LVS, routing,
  levels, mutants, gatesim, equiv, power and IR pass. The full run failed the
  drop and clock-slew items a second time for their pending rows, which
  nothing failed under any more; the rows are taken out, and `signoff run
  --only ir,clocks,slack,electrical` after that (0856dbd) passes ir and
  leaves clocks, slack and electrical open under their pending rows
  (runs/perm_top_signoff_4_pending.txt).
- Idle power on run 7: 2.84 mW, 3.0% of the 94.7 mW peak (73426d0).
- Own checks on run 7 (73426d0): shift-mode IR tile 0.047%, top 1.054%
  (7.38 mV, was 2.324%), together 1.100% against 2.4%; SLVT share tile
  15.73%, top 10.11%, block 14.90%; floorplan 25 of 25; clock-path slew does
  not apply (no SDC limits it); four-state pass. All pass.
- `bash .ci/run` on a clean clone of 0856dbd (later commits change only
  documents, run records and pending rows): 12 passed, 0 failed, in about
  18 minutes.

Open:

- Top, in signoff/pending (73426d0):
  - setup -23.0 ps at SS in func and capture on 10 of 10,307 endpoints,
    from the router's beat registers (u_beat.address) into the merge stage's
    beat_in_data registers. The launch clock passes nine of the tree
    builder's delay buffers and arrives at 709 ps, the capture clock two and
    555 ps. The ECO swapped 126 cells to SLVT and left -23.9 ps on its own
    view; it swaps no scan flops;
  - one pin over the 0.32 ns slew limit at SS (0.3506 ns), on beat_out_data[82],
    which u_tile2's output pin drives over 139 um to three registers, so no
    top cell drives it;
  - port-register clock arrival 54.9 ps from the mean at SS (at most 50 ps),
    u_spine_router.u_loop.assigned[46]_reg at 721.3 ps against the mean
    666.4 ps, 2 of 7 port registers; run 6 passed this item, and the clock
    path has not been traced.
- A next top run can delay the merge stage's gated tree after the tree is
  built (in run 6 its registers' outputs into the tiles kept 52 ps or more of
  setup), which would serve the setup misses and the flat hold into tile 6's
  beat registers, and buffer long nets at tile output pins before the route.
- Flat timing (own script, sign-off's SPEF, 73426d0): setup -52.6 ps at SS
  on paths from one tile through the spine into another (u_tile3's
  ctl_fw_match_reg into u_tile7's operand buffer), which sign-off's
  view-based timing does not count among its misses; the difference is taken
  to come from the clock paths inside the two tiles, under OCV with no common
  path, which the views do not carry, and was not traced further. Hold
  -10.9 ps at FF in func from the lane inputs into the tiles' operand
  buffers, -39.8 ps at FF in shift at the top's ports (whose budgets count
  from a mean clock arrival that takes in the tiles' registers when timed
  flat), and -1.6 ps across the boundary in shift. Run 6 (619ead4) read setup
  +3.8 ps and hold -51.7 ps.
- Own checks on run 7 not finished when this note was written: the W = 8
  mutant check, the final scan shift and the IR and hold reports. The
  capture-pulse check passed on the RTL and the final tile netlist and was
  stopped on the final top netlist after its first (func) run, 0 of 1,064
  probes wrong; on run 6 it passed on all three (on run 6 all passed except the top's IR
  reports, over 1.8% at the VSS rail that run 7 fixed).
- Mutant survivors: tile 27 of 30 and 18 of 20 (5ad5a5e), top 29 of 30
  (73426d0). No port-level test was added, because simulation of each
  survivor at W = 2 and W = 8, and a lockstep comparison of op_ready,
  res_valid, res_data, ring_out and scan_out against the real RTL in all 12
  runs, found no difference that the specification forbids: the
  launch-space term at W = 2 (caught at W = 8 by tests/sim/mutant_tests.sh),
  entry_valid[1] in launch_valid (unreachable in full-width mode),
  launch_head inverted (only reloads the same head data), the compare gate's
  enable (power only), request_seen in the crossing (one core cycle earlier,
  inside the bound that the interface gives), and bit 15 of the solver's
  claimed map at the top. These are reasons from reading and simulation, not
  proofs.
- The bench already has the 12 runs that the sign-off design check allows, so
  a new directed test has to go into an existing run.
- Shift-mode timing in plain OpenSTA sees few spine registers, because under
  the shift SDC's scan_en case the ASAP7 clock gates pass no edge. Sign-off
  times them, and the flat-timing script reads mended copies of the gate
  models.
