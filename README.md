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
SIGNOFF PASS with 26 checks passed (5ad5a5e). The top (run 6, sign-off at
619ead4) ended SIGNOFF FAIL with 25 checks passed, on one row's VSS drop,
two clock pins at 61.4 ps against 60 ps, setup -13.4 ps on four lane inputs
and nine slew pins. Every miss stands in signoff/pending with its figure (see
[What is open](#what-is-open)).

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
| Setup, top, sign-off, SS | 0 ps | -13.4 ps, 4 of 10,307 endpoints (op_valid[7] to u_tile7/op_valid), func and capture; run 5: -41.8 ps, 186 endpoints | 619ead4, runs/perm_top_signoff_3.txt |
| Hold, top, sign-off, every mode | 0 ps | +7.9 ps | 619ead4 |
| Slew and clock-pin slew, top | 0.32 ns; 60 ps at TT on clock pins | 9 pins over at SS (worst 0.3561 ns); 2 clock pins over (61.4 ps), run 5: 20 (143.3 ps) | 619ead4 |
| Static IR drop, top | at most 1.8% (its share) | VDD pass, VSS 2.53% (one row, 17.7 mV); run 5: VDD 3.34%, VSS 2.78% | 619ead4, runs/perm_top_route_3.rst |
| Top routing, LVS, DRC | clean | routing, LVS and DRC pass | 619ead4 |
| Top power, test=peak, TT | recorded | 94.6 mW for the block (tiles 8 x 10.8 mW) | 619ead4 |
| Top detailed route and GDS | 0 violations | 0 after 7 iterations (1 h 51 min at 12 threads); GDS written | 52b53eb, runs/perm_top_route_3.rst |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 passed | 5ad5a5e, runs/perm_tile_signoff_2.txt |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 passed; ir and clocks failed, slack and electrical open | 619ead4, runs/perm_top_signoff_3.txt |
| Partitioned latency | at most 5 cycles | 5 | bench, 619ead4 |
| Full-width latency | at most 10 + B = 18 cycles | 17 | bench, 619ead4 |
| Partitioned interval per group | 1 cycle | 1 | bench, 619ead4 |
| Full-width interval | 16 / W = 8 cycles | 8 | bench, 619ead4 |
| Mutants, tile | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | 5ad5a5e |
| Mutants, top | 85% of 30, 70% of 20 control | pass (one survivor, 29 of 30) | 619ead4 |
| Coverage, top | 90% lines and branches or 85% toggles | pass (3 of 3 items) | ffe6290 |
| SLVT share | at most 28% of cells | tile 15.73%, top 11.20%, block 15.09% (scripts/checks/slvt_share.py on both final databases) | 619ead4 |
| Tile utilization | 52% | outline at 52%; 56.2% of the core after layout | 5ad5a5e, check_floorplan.py |
| Channels between tiles | at most 12 um | 8.208 um | 619ead4 |
| Die aspect | about 2:1 | 363.3 x 191.4 um, 1.90:1 | 619ead4 |
| Shift edge share | at most 30% of flops | 25.9% (final top, check_floorplan.py) | 619ead4 |
| Idle power | at most 15% of peak | 2.83 mW, 3.0% of the 94.6 mW peak | 619ead4 |
| Shift-mode IR drop | within the shares | tile 0.047%, top 2.324% (limit 1.8%, the same VSS rail as in func mode), at 24.6 mW | 619ead4 |
| Clock-path slew | the SDC's limit | no SDC limits clock slew; the check says it does not apply | 619ead4 |
| Flat timing across levels | 0 ps | setup +3.8 ps; hold -18.2 ps at SS in func, -51.7 ps at FF in shift, at the top's ports | 619ead4, make flat-timing |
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
- Top run 6 (flow files of 52b53eb, ECO of 56eb05c, the tile of 5ad5a5e)
  routed with 0 violations and ended SIGNOFF FAIL with 25 checks passed at
  619ead4 (runs/perm_top_route_3.rst, runs/perm_top_signoff_3.txt). Against
  run 5 it fixed the north strip's VDD feed and the south edge's
  V5.M5.EN.1 markers (the M6 straps now keep clear of the tile halos), the
  merge gates' clock pins (far registers moved to nearer leaves, 20 pins
  over 60 ps down to 2), hold (+7.9 ps) and most of setup (-41.8 ps on 186
  endpoints to -13.4 ps on 4). DRC, LVS, routing, levels, mutants, gatesim,
  equiv and power pass.
- The final scan shift passes on all 2 tile and 20 top chains (619ead4).
  The earlier chain 18 failure was the test's: with zero-delay flop models a
  register behind five more clock buffers took its neighbour's new value in
  the same edge. The flop models now have 10 ps of output delay, and a chain
  rewired to skip a flop still fails.
- Own checks on the run 6 databases: floorplan 25 of 25, SLVT share 15.09%,
  clock-path slew (does not apply), capture pulses on the RTL and both
  netlists, idle power 3.0% of peak: all pass.
- `bash .ci/run` on a clean clone of 5f163d1 (later commits change only
  documents, run records and pending rows): 12 passed, 0 failed, in about
  15 minutes.

Open:

- Top, in signoff/pending:
  - static drop VSS 2.53% (17.7 mV) against the top's 1.8% share, all in
    the spine's last row under the north tiles, whose outer VSS rail had no
    via to the M5 straps because pdngen stopped them at the tile halo. VDD
    passes. flow/top/pdn.tcl now keeps no halo above and below the tiles, and
    its floorplan carries the straps to that rail, but the flow has not been
    run with it. A metal ECO on the routed top was tried and not applied: 103
    of 107 strap ends were blocked by M4 signal wires;
  - clock-pin slew 61.4 ps on 2 pins at TT (limit 60), on a three-level tree
    under one clock gate whose leaves span up to 64 um;
  - setup -13.4 ps at SS on 4 lane inputs into tile 7's op_valid pin, whose
    450 ps input budget counts from the spine's mean register clock arrival;
  - slew over 0.32 ns on 9 pins at SS (worst 0.3561 ns), on long nets whose
    drivers the ECO already swapped to SLVT.
- Flat timing (own script, sign-off's SPEF, 619ead4): setup +3.8 ps, but hold
  -18.2 ps at SS in func and -51.7 ps at FF in shift. Most of it is at the
  top's ports, whose budgets count from a mean clock arrival that takes in
  the tiles' registers when timed flat. One boundary path is not: in shift
  mode at FF the spine's beat_in_data registers reach tile 6's beat_data
  registers 23.1 ps early, because the tile's own clock path (core mux, root
  gate, six delay buffers) carries OCV and reconvergence that its view does
  not. Sign-off's view-based hold reads +7.9 ps; a few ps of extra hold
  margin at the tile's beat inputs would cover it.
- Shift-mode IR (own script, 619ead4): tile 0.047% (pass), top 2.324%
  (16.3 mV) against 1.8%, at the same VSS rail as the func-mode drop.
- IR and hold reports (make ir-hold-reports, 619ead4, in
  build/handoff/reports): all 8 drop runs and 8 hold reports ran. Tile drop
  0.454% (func SS), 0.489% (func FF), 0.053% (shift SS), 0.051% (shift FF),
  within its 0.6%. Top drop 2.592%, 2.910%, 2.384% and 2.683% in the same
  order, over its 1.8% at the same VSS rail; at FF the tiles' power in the
  top's runs comes from their views, so those two are estimates.
- Mutant survivors: tile 27 of 30 and 18 of 20 (5ad5a5e), top 29 of 30
  (619ead4). No port-level test was added, because simulation of each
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
- The next run of the top should start from the floorplan with the new grid
  script, and give the router's middle-settings gate a deeper tree.
