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

The design is **not signed off**. The tile is routed to GDS and has had its full
sign-off run (SIGNOFF FAIL: 24 checks pass, slack and electrical fail, both in
signoff/pending). The top with its eight tiles is routed with no violations
and written to GDS; its full sign-off run had not ended at this stop (see
[What is open](#what-is-open)).

## Targets and results

Figures at SLICE_WIDTH = 2. Each names the commit of the run that gave it.
Sign-off figures are the sign-off command's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block size | about 186,000 cells | 186,305 at synthesis (tile 20,993 x 8, spine 18,361); 215,983 cells with signal pins after layout (eight final tiles, the top after its tree) | bffc869, runs/perm_tile_synthesis.rst; fa90a90 |
| Setup, tile, sign-off, SS | 0 ps | -21.5 ps, 2 of 7,200 endpoints (op_index[56] to head_match_reg) | fa90a90, runs/perm_tile_route_1.rst |
| Hold, tile, sign-off, TT and FF | 0 ps | -6.6 ps at FF, 1 to 2 endpoints (ctl_launch to entry_valid[0]_reg) | fa90a90 |
| Setup and hold, tile, every other mode and corner | 0 ps | met | fa90a90 |
| Tile routing, LVS, DRC | clean | routing 0, LVS pass, DRC 0 of 258 rules | fa90a90 |
| Static IR drop, tile | at most 0.6% (its share of 3% at 1.25 x peak) | 0.455% (VSS), 0.404% (VDD) | fa90a90 |
| Tile power, test=peak, TT | recorded | 10.8 mW | fa90a90 |
| Top setup after the tree, SS (flow) | 0 ps at sign-off | -25.6 ps, 128 endpoints (tile op_index pins) | 579d793 |
| Top detailed route and GDS | 0 violations | 0 after 7 iterations (2 h 3 min at 8 threads); GDS written | 579d793, runs/perm_top_route_1.rst |
| Top sign-off | SIGNOFF PASS | stopped unfinished at this stop: lock, design, placement, size, grid, equiv, bench, coverage, parasitics and corners passed; structure (one lockup latch, now listed), macros, electrical, slack and crossings failed, each in signoff/pending | 0bb925a |
| Partitioned latency | at most 5 cycles | 5 | bench, fa90a90 |
| Full-width latency | at most 10 + B = 18 cycles | 17 | bench, fa90a90 |
| Partitioned interval per group | 1 cycle | 1 | bench, fa90a90 |
| Full-width interval | 16 / W = 8 cycles | 8 | bench, fa90a90 |
| Mutants, tile | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | fa90a90 |
| Coverage, top | 90% lines and branches or 85% toggles | pass (3 of 3 items) | ffe6290 |
| SLVT share | at most 28% of cells | tile 15.9%, top 9.6%, block 15.0% (scripts/checks/slvt_share.py, top after its tree) | fa90a90 |
| Tile utilization | 52% | outline at 52%; 56.2% of the core after layout | fa90a90, check_floorplan.py |
| Channels between tiles | at most 12 um | 8.208 um | 579d793 |
| Die aspect | about 2:1 | 363.3 x 191.4 um, 1.90:1 | 579d793 |
| Shift edge share | at most 30% of flops | 25.9% at the last measured placement | 3562334 |
| Idle power | at most 15% of peak | not run (scripts/checks/idle_power.py needs the final top) | |
| Shift-mode IR drop | within the shares | not run (scripts/checks/shift_ir.py needs the final top) | |
| Clock-path slew | the SDC's limit | no SDC limits clock slew; the check says it does not apply | e8b4b94 |
| Flat timing across levels | 0 ps | not run (make flat-timing needs the final top) | |
| Scan chains flushed, tile final netlist | every bit | 2 chains, 1,786 and 1,783 flops, 11 of 11 bits each | fa90a90 |
| Four-state and capture pulses | no unknown; 2 core and 1 ring pulse | pass (RTL and tile netlist) | fa90a90 |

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
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top flow, in build/perm_top |
| `make check-floorplan` | floorplan and scan targets at both levels |
| `make early` | `signoff run --early` at both levels |
| `make own-checks` | idle power, shift-mode IR, SLVT share, clock-path slew, floorplan, four-state and capture-pulse checks |
| `make shift-ports` | the structural proof of the tile views' shift-mode false paths |
| `make flat-timing` | both netlists flat with their SPEF, every mode and corner |
| `make scan-shift-final` | a random pattern through every chain of both final netlists |
| `make signoff` | both flows, `signoff run` at both levels, then every own check |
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
- The tile (perm_tile) is routed to GDS with its views (LEF, and Liberty at
  slow, typical and fast, one corner a session, without driving cells and
  without shift arcs on functional ports, which tests/timing/shift_ports.py
  proves). Its full `signoff run` (fa90a90) ended SIGNOFF FAIL with 24
  checks passed, among them routing, LVS, DRC, IR (0.455%), power (10.8 mW),
  gatesim, equiv, crossings and mutants.
- Scan: chains stitched by placement, lockup latches (DLLx1) where a chain
  enters the ring tree, buffered scan inputs, the chain description written
  by the flow, and a shift simulation that flushes both tile chains on the
  final tile netlist.
- The own scripts exist and are in `make signoff`: idle power, shift-mode IR,
  SLVT share, clock-path slew, floorplan, four-state, capture pulses, the
  shift-port proof, flat timing and the final scan shift. Each was seen to
  fail on a bad input.
- The testbench checks the settle time of test_mode and scan_en, which the top
  flow SDC's multicycle path relies on.
- `bash .ci/run` on a clean clone of a0ea179: 12 passed, 0 failed in about 20
  minutes.

Open:

- Tile sign-off misses, in signoff/pending: setup -21.5 ps at SS on two lane
  index paths into the tag compare, hold -6.6 ps at FF on ctl_launch to
  entry_valid[0]_reg after the ECO's SLVT swaps, and the two unbuffered scan
  outputs (electrical). The ECO (flow/tile/eco.tcl) swaps cells only; an ECO
  with new buffers did not route clean.
- The top (perm_top) is routed with 0 violations and written to GDS (files
  of 579d793, with the finishing fixes of the landing commit), but its full
  `signoff run` was stopped unfinished when this stop began. Before that it
  passed lock, design, placement, size, grid, equiv, bench, coverage,
  parasitics and corners, and failed structure (the spine's lockup latch,
  now listed under [[allow]] but not rerun), macros (the tile LEF was
  rewritten after the top was built), electrical (354 pins over the 0.32 ns
  slew limit at SS, three unbuffered scan outputs), slack (scan ports in func
  and capture: setup -168.9 ps, output setup -300.9 ps, hold -38.0 ps) and
  crossings (15 unlisted, the resets and the spine's configuration
  handshake). Routing, DRC, LVS, power, IR, gatesim, mutants and the
  shift-mode timing were not reached. The top's
  synthesis netlist in build/ is a rerun made with the final tile views (see
  runs/perm_top_route_1.rst).
- Not yet run on the final top: idle power, shift-mode IR, flat timing, the
  top's scan shift and capture-pulse simulations, and the shift-mode and
  func-mode IR and hold reports at SS and FF.
- The tile's lane input budget was raised from 480 to 520 ps after the top's
  first trial tree; the scan output buffers belong in the stitch of the next
  placement.
- Mutant survivors of the tile's final run (27 of 30 and 18 of 20 caught),
  without a test aimed at them yet: in perm_tile_operand_buffer.sv the
  launch-space term stuck at 0 (line 100), entry_valid[1] stuck at 0 in
  launch_valid (line 90) and launch_head inverted (line 129); the compare
  gate's enable stuck at 1 (perm_tile_banks.sv line 133, power only); and
  request_seen stuck at 1 in the crossing (perm_config_crossing.sv line 55),
  which removes the two-edge rule that an RTL simulation without
  metastability cannot show. The top's survivor at e7d1728 was bit 15 of the
  solver's claimed map (perm_solver_claims.sv line 15).

