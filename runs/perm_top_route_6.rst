Top runs 9 and 10: one make from synthesis on the final views, tile clocks set on the routed top
=================================================================================================

Run 8 (perm_top_route_5.rst) ended SIGNOFF FAIL on hold at the lane inputs
into the tiles (-42.9 ps at FF, 732 endpoints) and on 3.0 ps of setup. Its
tree and global route had read tile views without the tile's own derate,
and u_tile4's registers arrived 60 ps after the spine's mean on the
extracted wires although the trim at global route had put every tile
within 25 ps of it. Run 9 built the top with one uninterrupted make from
synthesis on the final tile views (flow files of 0c3c961, the tile of
b57525c), and adds a stage after the detailed route that sets each tile's
clock on the extracted wires and repairs hold there.

Cause
-----

The trim at global route reads the routed estimate. On run 8 that
estimate put u_tile5's pin 50 ps later than the extracted top and
u_tile4's 7 ps later (make report-clock-insertion against the trim's
table), so the trim balanced the tiles on figures that the routed wires
did not keep.

The lane inputs have a 450 ps setup and a 0 ps hold budget at the same
port, and the locked limits fix the 0 ps. Run 8's lane pins left each tile
a narrow window, with the worst pin's setup slack at SS plus its hold slack
at FF as below (sign-off's SPEF, func mode):

.. list-table::
   :header-rows: 1

   * - Tile
     - core_clk pin, SS / FF (ps)
     - Lane setup, SS (ps)
     - Lane hold, FF (ps)
     - Narrowest window (ps)
   * - u_tile0
     - 332.2 / 198.1
     - +44.5
     - -34.1
     - 39.9
   * - u_tile1
     - 300.6 / 171.2
     - +34.8
     - -4.4
     - 51.5
   * - u_tile2
     - 299.4 / 169.5
     - +34.5
     - -3.7
     - 53.7
   * - u_tile3
     - 338.2 / 202.3
     - +50.7
     - -38.5
     - 45.1
   * - u_tile4
     - 356.4 / 213.0
     - +37.5
     - -42.9
     - 29.3
   * - u_tile5
     - 296.7 / 166.2
     - +36.9
     - -0.3
     - 54.7
   * - u_tile6
     - 297.0 / 165.4
     - +37.9
     - +0.6
     - 55.7
   * - u_tile7
     - 315.9 / 189.6
     - +32.7
     - -20.0
     - 37.5

A tile whose clock reaches its pin as early as u_tile5's meets lane hold at
FF with nothing to spare, so every tile that arrives later needs hold bought
from setup, at about 1.8 ps of setup at SS for each ps of hold at FF with
an LVT buffer and 2.5 ps with a slower twin.

Fix
---

flow/top/tile_clock.tcl, in a new stage after the detailed route (make
top-clock-eco, 5_3_clock.odb), times the routed top on its own extraction
at SS and FF. For each tile it tries every count from its whole delay chain
taken out to four more BUFx8 cells ahead of its core_clk pin, and keeps the
count that leaves every path through the tile's pins the most setup room
once their hold is repaired. flow/top/eco_clock.tcl then slows cells with
plentiful setup (one a path and round) and puts LVT buffers ahead of the
data pins and tile inputs that are still short, and flow/top/eco_route.tcl
routes only the changed nets and the nets of the cells within 2 um of a new
cell again.

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 8 (6419101)
     - Run 9 (0c3c961)
   * - After the tree
     - setup +17.7 ps, hold -16.4 ps after 2,046 hold buffers
     - 93 delay buffers out, 172 pad cells, target 729.5 ps; setup -5.6 ps,
       hold -31.3 ps at u_tile4/op_valid after 3,875 hold buffers
   * - Trim at global route
     - target 725.7 ps, 182 pad cells
     - target 744.3 ps, 192 pad cells
   * - Global route
     - setup +24.2 ps, hold -23.2 ps, 0 overflow, 25 min
     - setup -30.3 ps at u_tile2/ctl_open, hold -44.6 ps at
       u_tile3/op_index[108] after 2,442 hold buffers, 0 overflow, 32 min
   * - Detailed route, 14 threads
     - 0 after 8 iterations, 1 h 20 min
     - 0 after 7 iterations (14,488, 2,271, 1,506, 45, 3, 3, 0), 52 min
   * - Tile clocks and hold, routed
     - none
     - see below; 2,098 cells added, 14,547 nets routed again, 0 violations
       after 5 iterations (3,681, 447, 368, 15, 0), 32 min in all
   * - SLVT swaps
     - 96 cells, worst -3.8 ps (own extraction)
     - 250 cells, worst setup -24.0 ps and hold -28.9 ps (own extraction)

The rebuild from synthesis on the final views gave a worse top than run 8
before any new stage: the views' hold values, 24 to 30 ps higher with the
tile's derate, made the tree's hold repair insert 3,875 buffers, most of
them on lane inputs, and the top came out of global route 30 ps short of
setup on the control paths between the tiles and the spine.

The tile clock step on run 9's routed top (ps, midway between early and
late; room is the worst pin's setup slack at SS after the move, less the
8 ps guard and the setup that its hold repair costs)::

   Tile clock: a padding cell adds 28.3 ps at SS and 16.9 ps at FF (mean of 14)
   Tile clock: tile     chain   now_ss   now_ff  cells  move_ss  move_ff short_ps  worst pin after the move
   Tile clock: u_tile0      3    355.5    212.1     -1    -26.4    -15.5     1271  room 0.4 ps at op_index[98] (setup 86.4, hold -35.3)
   Tile clock: u_tile1      2    295.8    167.2     +0     +0.0     +0.0        3  room 7.0 ps at ctl_open (setup 15.0, hold 112.1)
   Tile clock: u_tile2      2    301.4    171.3     +2    +56.6    +33.8     6035  room 7.9 ps at ctl_open (setup 15.9, hold 94.9)
   Tile clock: u_tile3      3    364.9    219.2     +0     +0.0     +0.0     3832  room -38.6 ps at ctl_fw_present (setup -30.6, hold 125.8)
   Tile clock: u_tile4      1    310.7    186.1     +1    +28.3    +16.9     1866  room 3.4 ps at ctl_index_valid (setup 11.4, hold 144.3)
   Tile clock: u_tile5      4    316.9    177.4     -1    -26.5    -15.6        5  room 12.5 ps at op_index[7] (setup 20.5, hold 32.2)
   Tile clock: u_tile6      4    320.4    179.5     +2    +56.6    +33.8    10561  room 16.5 ps at ctl_index_valid (setup 24.5, hold 108.3)
   Tile clock: u_tile7      3    367.1    221.1     +1    +28.3    +16.9     9547  room -33.2 ps at ctl_index_valid (setup -25.2, hold 138.7)
   Hold: 1700 cells slowed
   Hold: 1400 pins buffered with 2092 cells

Six tiles moved, four of them later to give their control inputs from the
spine (ctl_open) setup, at the price of 1,400 buffered lane pins. u_tile3
and u_tile7 have no count with room: their worst paths leave the tile and
come back to it through the spine in one cycle, so a move of the tile's
clock cannot help them. 54 lane pins got fewer buffers than their hold
needed, because their setup ran out first.

Sign-off
--------

``signoff run signoff/perm_top.toml -j 8 --record`` at 0c3c961 (the
command's lines are in perm_top_signoff_6.txt)::

   SIGNOFF FAIL perm_top (not signed off): 26 passed; failed: crossings, clocks; open: slack

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 8 (e72915f)
     - Run 9 (0c3c961)
   * - Setup at SS, func and capture
     - -3.0 ps, 12 endpoints, u_tile7/ctl_index_valid to read_select[120]
     - -24.0 ps, 20 endpoints (-116.2 ps in all), u_tile3/ctl_fw_present
       through the spine back to u_tile3/ctl_open
   * - Hold, func and capture
     - -24.2 ps at SS, -36.7 ps at TT, -42.9 ps at FF (732 endpoints)
     - met at SS, -17.1 ps at TT (10 endpoints), -28.9 ps at FF (132
       endpoints, -723.6 ps in all), op_valid[7] into u_tile7
   * - Register clock pin slew at TT (60 ps)
     - pass
     - 4 pins at up to 99.5 ps, u_spine_merge.g_network[11].u_network.bank[0]_reg
       and its neighbours on one leaf net; the routed stage left that net
       as it was (166.5 um of wire before and after)
   * - Crossings
     - pass
     - the scan chain 19 now ends on u_spine_config.u_crossing.held_data[1]_reg,
       which the chain-tail entry did not name; with the entry mended,
       ``--only crossings`` passes 9 of 9
   * - Port registers within 50 ps of the mean
     - pass
     - pass
   * - Slew, capacitance, fanout (electrical)
     - pass
     - pass
   * - Routing, LVS, DRC (148 of 740 windows), IR, gatesim, equiv, mutants
     - pass
     - pass
   * - Power, test=peak, TT
     - 97.1 mW
     - 98.17 mW

Clock insertion on the routed top (make report-clock-insertion with
sign-off's SPEF, midway between early and late, ps; each tile is its pin
arrival plus its view's insertion, 370.6 ps at SS and 217.8 ps at FF):

.. list-table::
   :header-rows: 1

   * - Group
     - SS min / mean / max
     - FF min / mean / max
   * - core_clk (the port's own registers)
     - 685.1 / 685.2 / 685.3
     - 397.6 / 397.6 / 397.7
   * - u_router_gate_a, u_router_gate_b
     - means 664.4, 679.8
     - means 386.9, 393.9
   * - u_merge_gate_a, u_merge_gate_b
     - means 664.6, 664.3
     - means 380.6, 384.6
   * - all 27 register groups
     - means 648.0 to 697.8
     - means 365.5 to 431.8
   * - u_tile5, u_tile1
     - 664.7, 666.9
     - 381.7, 385.3
   * - u_tile0, u_tile4, u_tile2
     - 703.9, 705.5, 717.2
     - 416.9, 418.3, 415.7
   * - u_tile3, u_tile6, u_tile7
     - 735.7, 737.5, 760.5
     - 437.1, 424.8, 452.4

Flat timing (make flat-timing with sign-off's SPEF, ps)::

   mode     corner   parasitics  setup_wns    setup_tns   hold_wns     hold_tns cross_setup cross_hold  verdict
   func     slow     spef            -20.2       -199.0      -10.5        -28.3       -20.2      -10.5  FAIL
   func     typical  spef            156.1          0.0      -18.7       -219.5       156.1      -18.7  FAIL
   func     fast     spef            232.8          0.0      -30.2      -1773.6       232.8      -30.2  FAIL
   shift    slow     spef            931.7          0.0       21.2          0.0      1469.9       41.1  PASS
   shift    typical  spef            953.6          0.0       10.1          0.0      1733.8       27.7  PASS
   shift    fast     spef            965.2          0.0        2.0          0.0      1849.1        9.2  PASS
   capture  slow     spef            -20.2       -199.0      -10.5        -28.3       -20.2      -10.5  FAIL
   capture  typical  spef            156.1          0.0      -18.7       -219.5       156.1      -18.7  FAIL
   capture  fast     spef            232.8          0.0      -30.2      -1773.6       232.8      -30.2  FAIL

Flat timing reads the loop 3.8 ps kinder than sign-off and FF hold 1.3 ps
worse. At SS it finds -10.5 ps of hold on op_index[885] into u_tile7 that
the views meet, the same direction as run 8's 11.9 ps at SS.


Run 10: no move without room
----------------------------

The tile clock step of run 9 moved u_tile7 one cell later for 5.4 ps more
room on its worst path, which leaves the tile and comes back into it
through the spine, so no move of the tile's clock can mend it; the move
added 5.8 ns of lane-input hold to repair. From 6a41bef the step keeps,
among the counts within 10 ps of the most room, the one that leaves the
least hold to repair. Run 10 ran the routed clock and hold stage again on
run 9's routed top with that rule (make top-final, 6a41bef); every other
stage is run 9's.

::

   Tile clock: u_tile7      3    367.1    221.1     +0     +0.0     +0.0     3707  room -38.6 ps at ctl_open (setup -30.6, hold 114.2)
   Hold: 1454 cells slowed
   Hold: 1115 pins buffered with 1712 cells
   ECO route: 13796 nets to route again
   [INFO DRT-0199]   Number of violations = 3392, 425, 349, 18, 1, 1, 0 (33 min in all)
   ECO: 185 cells swapped to SLVT, 108 kept for hold

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 9 (0c3c961)
     - Run 10 (6a41bef)
   * - Setup at SS, func and capture
     - -24.0 ps, 20 endpoints, -116.2 ps in all (u_tile3 to u_tile3)
     - -28.2 ps, 3 endpoints, -58.6 ps in all (u_tile3/ctl_fw_present to
       u_tile7/ctl_open)
   * - Hold at FF, func and capture
     - -28.9 ps, 132 endpoints, -723.6 ps in all
     - -24.8 ps, 94 endpoints, -332.2 ps in all (op_valid[7] into u_tile7)
   * - Hold at TT
     - -17.1 ps, 10 endpoints
     - -12.1 ps, 3 endpoints
   * - Cells added by the routed stage
     - 2,098
     - 1,717

``signoff run signoff/perm_top.toml -j 8 --record`` at 6a41bef
(perm_top_signoff_7.txt)::

   SIGNOFF OPEN perm_top (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every miss is on the pending list: slack as above, and the same four
register clock pins at 99.5 ps of slew at TT as in run 9. Power 98.07 mW,
DRC passes on 148 of 740 windows. Flat timing (make flat-timing): setup
-29.7 ps at SS (u_tile3/ctl_fw_present_reg into u_tile7/op_ready_reg), hold
-26.1 ps at FF and -10.8 ps at SS (op_index[783] into u_tile6), shift
passes (hold +0.4 ps at FF). The tiles' registers arrive at 664.7 to
737.8 ps at SS and 381.7 to 439.0 ps at FF with their views' insertion
(make report-clock-insertion), the top's own port registers at 685.2 ps
and 397.6 ps.

The routed top of run 10 is in perm_top_routed.png (scripts/layout_picture.tcl
on 6_final.odb).

What is left
------------

- Setup on the full-width control loop: u_tile3's ctl_fw_present leaves the
  tile 582 ps after its clock pin at SS, crosses the spine's AND and OR
  tree in 560 ps, mostly in wire buffers along the spine, and enters
  ctl_open with a 147 ps setup value. The cells are SLVT already, so the
  ECO's swaps cannot reach it. This is the launch path that the
  specification's budgets carry with 300 + 370 + 300 + 30 ps and no OCV on
  the tiles' clocks. It needs the spine's share placed shorter or the path
  retimed by a register in the spine, which is an RTL change.
- Hold on the lane inputs whose setup ran out before their hold was met
  (op_valid into u_tile7 and u_tile3). The tree's own hold repair bought
  hold there at the tree stage already and so left little setup.
- The tile clock step measures a tile's control paths only at its pins, and
  moves the tiles one at a time. It does not move the spine's groups.
