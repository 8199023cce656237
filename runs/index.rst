Runs
====

Each row is one run of a level's flow. Times are at the SS corner in func
mode, in ps. Overflow is the global route's total, DRC the detailed router's
violations. A record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - W
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile 1
     - 432ea9b
     - 4
     - detailed placement
     - +0.9
     - 0
     - -6.9 (ideal clocks)
     - 0 (trial)
     - not run
     - 2,852
     - perm_tile_place_1.rst
   * - tile 1
     - 432ea9b
     - 4
     - clock tree
     - -87
     - -169
     - -57
     - not run
     - not run
     - about 3,020 (+5.9% hold buffers)
     - perm_tile_cts_1.rst
   * - tile 2
     - 3110534
     - 4
     - clock tree
     - -62.3
     - -158.0
     - -102.7
     - not run
     - not run
     - not read
     - perm_tile_cts_1.rst
   * - tile 3
     - bffc869
     - 2
     - detailed placement
     - -12.4
     - -12.4
     - not read
     - not run
     - not run
     - not read
     - this table
   * - tile 3
     - bffc869
     - 2
     - clock tree
     - -42.4
     - -107.7
     - -98.8
     - not run
     - not run
     - not read
     - this table
   * - tile 3
     - bffc869
     - 2
     - global route
     - -49.1
     - -130.1
     - -97.5
     - 0
     - not run
     - not read
     - this table
   * - top 1
     - 5d36b59
     - 4
     - detailed placement
     - -1353
     - -578,588
     - not read
     - 3,323 (trial)
     - not run
     - not read
     - perm_top_place_1.rst
   * - top 2
     - 3562334
     - 2
     - detailed placement
     - -45.8
     - -131.0
     - met (ideal clocks)
     - 3,922 (trial)
     - not run
     - not read
     - perm_top_place_2.rst
   * - tile 3
     - bffc869
     - 2
     - detailed route, stopped in iteration 1
     - not read
     - not read
     - not read
     - 0
     - 8,616 after iteration 0; 2,746 at 80% of iteration 1
     - not read
     - this table
   * - tile 4
     - c547882
     - 2
     - detailed placement
     - +3.1
     - 0
     - not read
     - not run
     - not run
     - not read
     - perm_tile_cts_2.rst
   * - tile 4
     - c547882
     - 2
     - clock tree
     - +2.5
     - 0
     - -0.8 against 10 ps margin
     - not run
     - not run
     - not read
     - perm_tile_cts_2.rst
   * - tile 4
     - c547882
     - 2
     - global route
     - +0.3
     - 0
     - +6.0 against 10 ps margin
     - 0
     - not run
     - not read
     - perm_tile_cts_2.rst
   * - tile 4
     - c547882
     - 2
     - detailed route
     - +63.9 (an ECO session that never read its SPEF; sign-off read -22.6, see perm_tile_eco_2.rst)
     - 0
     - -23.3 (both corners loaded)
     - 0
     - 0 after 8 iterations
     - 3,151 (cells and taps, fill aside)
     - perm_tile_route_1.rst
   * - top 3
     - c547882
     - 2
     - detailed placement
     - -0.16
     - -0.16
     - met (ideal clocks)
     - 0 (trial)
     - not run
     - not read
     - perm_top_place_3.rst
   * - top 3, trial 3
     - d8adc3d
     - 2
     - clock tree
     - -46.5
     - -2,432
     - -11.9 against 10 ps margin
     - not run
     - not run
     - not read
     - perm_top_cts_1.rst
   * - tile 4, ECO
     - fa90a90
     - 2
     - sign-off (SIGNOFF FAIL, 24 passed; slack and electrical failed)
     - -21.5 (sign-off, SS)
     - -41.7 over 2 endpoints
     - -6.6 (sign-off, FF)
     - 0
     - 0 (sign-off deck, 258 rules)
     - 3,124.5
     - perm_tile_route_1.rst, perm_tile_signoff_1.txt
   * - top 4
     - 579d793
     - 2
     - detailed route, GDS
     - -25.6 after the tree; -71.1 at global route (flow)
     - -994 after the tree
     - met against the 10 ps margin (flow)
     - 0
     - 0 after 7 iterations
     - not read
     - perm_top_route_1.rst
   * - tile 4, ECO 2 (branch tile-eco-2)
     - e8edb4a
     - 2
     - ECO detailed route, stopped twice at DRT-1231
     - +5.0 in its own session, not routed
     - not read
     - +1.9 in its own session
     - not run
     - not reached
     - not read
     - perm_tile_eco_2.rst
   * - tile 4, ECO 2, full route and slew step
     - 3d2b47d
     - 2
     - ECO, full detailed route, GDS, full sign-off (SIGNOFF PASS, 26 passed at 5ad5a5e)
     - +1.7 (sign-off, every mode and corner)
     - 0
     - +2.5 (sign-off)
     - not read
     - 0 after 7 iterations (75 min at 8 threads)
     - 3,124.8 um2 cell area (sign-off)
     - perm_tile_eco_2.rst, perm_tile_signoff_2.txt
   * - top 5
     - 233569c
     - 2
     - detailed route, GDS, full sign-off (SIGNOFF FAIL, 21 passed)
     - -41.8 (sign-off, SS); -49.6 at global route (flow)
     - -1,863 over 186 endpoints (sign-off)
     - -0.8 (sign-off, FF, 2 endpoints)
     - 0
     - 0 after 8 iterations; 7 markers of V5.M5.EN.1 (sign-off deck, 148 of 740 windows)
     - 51,657 um2 design area at route
     - perm_top_route_2.rst, perm_top_signoff_2.txt
   * - top 6
     - 52b53eb (flow), 56eb05c (ECO)
     - 2
     - detailed route, ECO (SLVT swaps), GDS, full sign-off
     - -13.4 (sign-off, SS, 4 endpoints); -37.2 at global route (flow)
     - -46.1 over 4 endpoints (sign-off)
     - met (sign-off)
     - 0
     - 0 after 7 iterations (1 h 51 min at 12 threads)
     - 51,739 um2 design area at route
     - perm_top_route_3.rst, perm_top_signoff_3.txt
   * - top 7, trial of a 280 ps flow slew limit
     - d0e3e2a
     - 2
     - clock tree (both arms), stopped
     - -107.3 after the tree (flow)
     - -3,812 (flow)
     - not judged
     - not reached
     - not run
     - not recorded
     - perm_top_route_4.rst
   * - top 7, arm without the tile clock delay
     - 37c31c0
     - 2
     - global route, stopped in hold repair
     - -46.1 at global route (flow)
     - -2,103 (flow)
     - +13.4 after the tree (flow)
     - 0
     - not run
     - not recorded
     - perm_top_route_4.rst
   * - top 7
     - 73426d0 (flow and ECO)
     - 2
     - detailed route, ECO (SLVT swaps), GDS, full sign-off
     - -23.0 (sign-off, SS, 10 endpoints); -20.2 at global route (flow)
     - -97.2 over 10 endpoints (sign-off)
     - +5.5 (sign-off)
     - 0
     - 0 after 7 iterations (1 h 22 min at 14 threads)
     - 51,858 um2 design area at route
     - perm_top_route_4.rst, perm_top_signoff_4.txt
   * - tile 5, rebuilt at pinned threads
     - a365487
     - 2
     - detailed route, ECO, slew step, full sign-off
     - -1.8 (sign-off, SS)
     - -1.8 (sign-off, one endpoint)
     - -5.5 (sign-off, shift, FF)
     - 0
     - 0 after 7 iterations (50 min at 10 threads); ECO route 0 after 7
     - not read
     - perm_tile_route_2.rst
   * - tile 5, timing step
     - ee42e2f (views 5db7503)
     - 2
     - timing step, full route, GDS, views, full sign-off (SIGNOFF PASS)
     - +3.4 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0
     - 3,164.2
     - perm_tile_route_2.rst, perm_tile_signoff_3.txt
   * - top 8, trial on the tile's clock-tree views
     - 867e09e
     - 2
     - global route (4 threads), then left
     - +1.7 at global route (flow)
     - not read
     - +6.5 at global route (flow)
     - 0
     - not run
     - not read
     - perm_top_route_5.rst
   * - top 8
     - 6419101 (flow), e72915f (sign-off)
     - 2
     - detailed route, ECO (SLVT swaps), GDS, full sign-off
     - -3.0 (sign-off, SS, 12 endpoints); +24.2 at global route (flow)
     - -20.5 over 12 endpoints (sign-off)
     - -42.9 (sign-off, FF, lane inputs)
     - 0
     - 0 after 8 iterations (1 h 20 min at 14 threads)
     - 51,977 um2 design area at route
     - perm_top_route_5.rst, perm_top_signoff_5.txt
   * - top 9
     - 0c3c961
     - 2
     - one make from synthesis on the final views; detailed route, tile clocks and hold on the routed top, SLVT swaps, GDS, full sign-off
     - -24.0 (sign-off, SS, 20 endpoints); -30.3 at global route (flow)
     - -116.2 over 20 endpoints (sign-off)
     - -28.9 (sign-off, FF, 132 endpoints, lane inputs)
     - 0
     - 0 after 7 iterations (52 min at 14 threads); 0 after 5 in the routed clock and hold stage
     - 52,126 um2 design area at route, before the 2,098 cells of the routed stage
     - perm_top_route_6.rst, perm_top_signoff_6.txt
   * - top 10
     - 6a41bef
     - 2
     - run 9's routed top; the routed clock and hold stage again with its revised rule, SLVT swaps, GDS, full sign-off
     - -28.2 (sign-off, SS, 3 endpoints)
     - -58.6 over 3 endpoints (sign-off)
     - -24.8 (sign-off, FF, 94 endpoints, lane inputs)
     - 0 (run 9's)
     - 0 after 7 iterations in the routed stage (33 min)
     - 52,126 um2 design area at route (run 9's), before the 1,717 cells of the routed stage
     - perm_top_route_6.rst, perm_top_signoff_7.txt
   * - top 11
     - 975d13c
     - 2
     - placed again with the full-width loop's gates held; tree, global and detailed route, tile clocks and hold with every net routed again, SLVT swaps, GDS, full sign-off
     - -15.9 (sign-off, SS, 8 endpoints); -12.0 at global route (flow)
     - -81.6 over 8 endpoints (sign-off)
     - -9.7 (sign-off, FF, 3 endpoints, lane inputs)
     - 0
     - 0 after 7 iterations (48 min at 14 threads); 0 after 7 in the routed stage (46 min)
     - 52,149 um2 design area at route, before the 110 cells of the routed stage
     - perm_top_route_7.rst, perm_top_signoff_8.txt
   * - top 12
     - f838432
     - 2
     - run 11's routed top after its clock and hold stage; the closing stage (SLVT swaps, 13 clock buffers on late merge registers, 6 scan-input buffers, a midway slew buffer, hold chains on 10 tile pins), every net routed again, GDS, full sign-off
     - +1.1 (sign-off, SS)
     - 0
     - +2.6 (sign-off, FF)
     - 0 (run 11's)
     - 0 after 7 iterations in the closing stage (41 min at 14 threads)
     - 35 cells added to run 11's
     - perm_top_route_8.rst, perm_top_signoff_9.txt, perm_top_signoff_9_first.txt
   * - top 13
     - b6153d3
     - 2
     - the whole top from an empty build folder by make on tile run 6; repeaters on long port and ring nets before global route; clock and hold stage, closing stage, GDS; full sign-off (first run failed only on the chain-tail crossing entry, 1f51c41)
     - +5.4 (sign-off, SS)
     - 0
     - +2.0 (sign-off, FF)
     - 0
     - 0 after 7 iterations in each of the three routes (30 min first route at 14 threads)
     - 4,351
     - perm_top_route_9.rst, perm_top_signoff_10.txt, perm_top_signoff_10_first.txt
   * - tile trial 1
     - dd29fa0
     - 2
     - tile from an empty build folder with every port buffer held beside its pin; route, three ECO sessions, views, sign-off without --record
     - +7.8 (sign-off, SS)
     - 0
     - +3.1 (sign-off, shift FF)
     - 0
     - 0 after 7 iterations (62 min at 10 threads)
     - not compared
     - perm_tile_trial_1.rst, perm_tile_trial_1_signoff.txt
   * - tile 6
     - dd29fa0 (flow), 30efcab (sign-off)
     - 2
     - tile trial 1's database, taken into the main build folder; sign-off with --record gives SIGNOFF PASS, 27 passed
     - +7.8 (sign-off, SS)
     - 0
     - +3.1 (sign-off, shift FF)
     - 0
     - 0 (as trial 1)
     - 3,141
     - perm_tile_trial_1.rst, perm_tile_signoff_4.txt
   * - tile 7
     - bc39ddc
     - 2
     - the tile inside one make signoff from a fresh clone and an empty build folder; bit-identical to tile run 6; sign-off and --release each SIGNOFF PASS, 28 passed
     - +7.8 (sign-off, SS)
     - 0
     - +3.1 (sign-off, shift FF)
     - 0
     - 0 (as tile run 6)
     - 3,141
     - make_signoff_1.rst, make_signoff_1_tile_signoff.txt, make_signoff_1_tile_release.txt
   * - top 14
     - bc39ddc
     - 2
     - the top inside the same make signoff on tile 7; bit-identical to top run 13 (placement, tree, routes, final database, netlist and DEF); sign-off SIGNOFF PASS, 30 passed, --release SIGNOFF PASS, 30 passed
     - +5.4 (sign-off, SS)
     - 0
     - +2.0 (sign-off, FF)
     - 0
     - 0 (as top run 13)
     - 4,351
     - make_signoff_1.rst, make_signoff_1_top_signoff.txt
   * - tile 8
     - 1f776b5
     - 2
     - the tile rebuilt by make from an empty build folder with unchanged flow files; capture mode now times the fall of scan_en (capture_entry +263.9 ps setup at SS, +29.6 ps hold at FF); sign-off with --record SIGNOFF PASS, 27 passed, --release SIGNOFF PASS, 28 passed
     - +7.7 (sign-off, capture SS)
     - 0
     - +3.1 (sign-off, shift FF)
     - 0
     - 0 (routing passes)
     - 3,141
     - capture_entry_1.rst, perm_tile_signoff_5.txt, perm_tile_release_3.txt
   * - top 15
     - b6153d3 (flow), 2e404e8 (sign-off)
     - 2
     - the top rebuilt by make from an empty build folder on tile 8's views; capture mode bounds the fall of scan_en as an asynchronous input (capture_entry +194.2 ps at SS, +752.1 ps at FF); sign-off with --record SIGNOFF PASS, 29 passed (the clocked form of 1f776b5 failed clocks, port registers 67.5 ps from the mean at SS); tile 8 signed off again at bc7f899, SIGNOFF PASS, 27 passed, --release 28
     - +5.4 (sign-off, SS)
     - 0
     - +2.0 (sign-off, FF)
     - 0
     - 0 (routing passes)
     - 4,351
     - capture_entry_2.rst, perm_top_signoff_11.txt, perm_top_capture_entry_2.txt, perm_tile_signoff_6.txt

Tile run 3 was stopped after 64 minutes of detailed routing, in the first
optimization iteration, to end the session; the router's violation count was
still falling (8,616 after iteration 0). No routed database or GDS exists yet.

The hand-off on top run 11 and tile run 5 is recorded in handoff_1.rst.
The hand-off on top run 12 is recorded in handoff_2.rst, and on top run 13
and tile run 6 in handoff_3.rst, and again with the top's view written
without the flow's output load (e72f242) in handoff_4.rst. The release runs of the sign-off command on
tile run 6 and top run 13 are in perm_tile_release_2.txt and
perm_top_release_2.txt.
