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

The design is **not signed off**. Both levels are routed to GDS and have had
their full sign-off runs. The tile (fa90a90) ended SIGNOFF FAIL with 24 checks
passed, and the top (run 5, sign-off at 2376b14) ended SIGNOFF FAIL with 21
passed. Every miss stands in signoff/pending with its figure (see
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
| Setup, top, sign-off, SS | 0 ps | -41.8 ps, 186 of 10,307 endpoints (spine router and beat paths), func and capture | 2376b14, runs/perm_top_signoff_2.txt |
| Hold, top, sign-off, every mode | 0 ps | -0.8 ps at FF, 2 endpoints (spine merge network) | 2376b14 |
| Slew and clock-pin slew, top | 0.32 ns; 60 ps at TT on clock pins | 2 pins over at SS (worst 0.3265 ns); 20 clock pins over (worst 143.3 ps) | 2376b14 |
| Static IR drop, top | at most 1.8% (its share) | VDD 3.34%, VSS 2.78% | 2376b14 |
| Top routing, LVS, DRC | clean | routing pass, LVS pass, DRC 7 markers of V5.M5.EN.1 (148 of 740 windows drawn) | 2376b14 |
| Top power, test=peak, TT | recorded | 94.6 mW for the block (top cells 8.2 mW, tiles 8 x 10.8 mW) | 233569c, make own-idle-power |
| Top detailed route and GDS | 0 violations | 0 after 8 iterations (2 h 1 min at 12 threads); GDS written | 233569c, runs/perm_top_route_2.rst |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 21 passed; ir, drc, clocks, levels failed, slack and electrical open, crossings and macros failed only on stale pending rows, since removed | 2376b14, runs/perm_top_signoff_2.txt |
| Partitioned latency | at most 5 cycles | 5 | bench, fa90a90 |
| Full-width latency | at most 10 + B = 18 cycles | 17 | bench, fa90a90 |
| Partitioned interval per group | 1 cycle | 1 | bench, fa90a90 |
| Full-width interval | 16 / W = 8 cycles | 8 | bench, fa90a90 |
| Mutants, tile | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | fa90a90 |
| Mutants, top | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | 2376b14 |
| Coverage, top | 90% lines and branches or 85% toggles | pass (3 of 3 items) | ffe6290 |
| SLVT share | at most 28% of cells | tile 15.9%, top 10.4%, block 15.10% (scripts/checks/slvt_share.py on both final databases) | 233569c |
| Tile utilization | 52% | outline at 52%; 56.2% of the core after layout | fa90a90, check_floorplan.py |
| Channels between tiles | at most 12 um | 8.208 um | 233569c |
| Die aspect | about 2:1 | 363.3 x 191.4 um, 1.90:1 | 233569c |
| Shift edge share | at most 30% of flops | 25.9% (final top, check_floorplan.py) | 233569c |
| Idle power | at most 15% of peak | 2.82 mW, 3.0% of the 94.6 mW peak | 233569c |
| Shift-mode IR drop | within the shares | tile 0.047%, top 2.471% (limit 1.8%), at 24.6 mW | 233569c |
| Clock-path slew | the SDC's limit | no SDC limits clock slew; the check says it does not apply | e8b4b94 |
| Flat timing across levels | 0 ps | setup -41.9 ps at SS func (tile boundary -40.6 ps); hold -11.1 ps func TT, -57.1 ps shift FF at the top's output ports | 233569c, make flat-timing |
| Scan chains flushed, final netlists | every bit | tile: 2 of 2 chains intact; top: 19 of 20 intact, chain 18 3 of 11 bits | fa90a90; 233569c |
| Four-state and capture pulses | no unknown; 2 core and 1 ring pulse | four-state pass (RTL, Icarus); capture pulses pass (RTL, final tile and top netlists) | 233569c |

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
- Both levels are routed to GDS and have had their full `signoff run`. The
  tile (fa90a90) ended SIGNOFF FAIL with 24 checks passed. The top, rebuilt
  from synthesis as run 5 (flow files of 233569c, the tile of fa90a90), routed
  with 0 violations and ended SIGNOFF FAIL at 2376b14 with 21 checks passed,
  among them equiv, LVS, routing, power, gatesim, mutants (29 of 30, 20 of
  20), coverage, structure, placement, grid, constrained, exceptions and sdc.
- The first top run's misses are fixed in run 5: the tile LEF matches
  (macros), the spine's crossings are listed (crossings), the spine's scan
  outputs are buffered, slew misses at SS fell from 354 pins to 2, and the
  scan ports' func and capture budgets no longer fail. Those two checks
  failed in the full run only because their pending rows still stood; with
  the rows removed, `signoff run --only crossings,macros,levels` passes both
  (levels stays open on the tile).
- Own scripts on the final databases (233569c): idle power 3.0% of peak
  (pass), SLVT share 15.10% (pass), floorplan 25 of 25 (pass, after the chain
  walk learned to pass lockup latches and long hold buffer chains; seen to
  fail with a lockup latch disconnected), four-state on the RTL and capture
  pulses on the RTL and both final netlists (pass). The W = 8 mutant check catches the launch-space
  survivor. In `make own-checks` (233569c) 6 checks passed and shift-ir and
  floorplan failed; floorplan failed there on the earlier chain walk and
  passed 25 of 25 when run again after its fix (05dfc5b).
- `bash .ci/run` on clean clones of 4dcad47 and of 03b4d98 (the last commit
  before the README-only ones): 12 passed, 0 failed, each.

Open:

- Top, in signoff/pending: setup -41.8 ps at SS (186 endpoints, spine router
  and beat paths), hold -0.8 ps at FF (2 endpoints), 2 slew misses at SS,
  20 clock pins over the 60 ps clock-pin slew limit at TT (worst 143.3 ps, in
  the spine's merge networks), static drop VDD 3.34% and VSS 2.78% against
  its 1.8% share, 7 DRC markers of V5.M5.EN.1 along the south edge, and the
  levels check, which needs the tile's own PASS.
- The top's drop is over its share in shift mode too (2.471%, own script
  shift_ir). The 7 x 4 bump grid and the spine's narrow M5 straps are the
  places to look; the grid has not been changed yet.
- Flat timing across both levels (own script, sign-off's SPEF): setup
  -41.9 ps at SS in func, hold -11.1 ps at TT in func and -57.1 ps at FF in
  shift. The shift figure is at the top's output ports, whose budgets count
  from a mean clock arrival that includes the tiles' registers when timed
  flat, and was not reconciled with sign-off's +10.1 ps there.
- Tile, in signoff/pending: setup -21.5 ps at SS (op_index[56] to
  head_match_reg), hold -6.6 ps at FF, and the two unbuffered scan outputs.
  The first ECO's session timed its swaps without wire parasitics (it never
  read its SPEF), which is why it saw 85 ps more slack than sign-off. ECO 2
  (branch tile-eco-2, runs/perm_tile_eco_2.rst) times on the extracted wires
  and reached +5.0 ps setup and +1.9 ps hold in its own session, but its
  detailed route stopped twice at DRT-1231 on an untouched scan enable pin.
  The tile of main keeps the first ECO, and the top was built and signed off
  with it.
- Mutant survivors: tile 27 of 30 and 18 of 20, top 29 of 30 (2376b14). No
  port-level test was added, because simulation of each survivor at W = 2
  and W = 8, and a lockstep comparison of op_ready, res_valid, res_data,
  ring_out and scan_out against the real RTL in all 12 runs, found no
  difference that the specification forbids: the launch-space term at W = 2
  (caught at W = 8 by tests/sim/mutant_tests.sh), entry_valid[1] in
  launch_valid (unreachable in full-width mode), launch_head inverted (only
  reloads the same head data), the compare gate's enable (power only),
  request_seen in the crossing (one core cycle earlier, inside the bound that
  the interface gives), and bit 15 of the solver's claimed map at the top.
  These are reasons from reading and simulation, not proofs.
- The bench already has the 12 runs that the sign-off design check allows, so
  a new directed test has to go into an existing run.
- The final scan shift (make scan-shift-final, 233569c) flushes both tile
  chains and 19 of the top's 20 chains intact, but chain 18 (spine, shift
  group 2, 577 flops) brings only 3 of 11 bits out intact. The cause is not
  found yet. Capture pulses pass on the RTL and both final netlists.
- The shift- and func-mode IR and hold reports (make ir-hold-reports) had
  copied the eight hold reports and finished the func runs at SS when this
  stop ended (tile 0.455% at 9.21 mW, top 3.477% at 80.9 mW); the FF and
  shift-mode runs had not ended and are not claimed.
