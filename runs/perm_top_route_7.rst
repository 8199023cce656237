Top run 11: the full-width loop's gates held between the tiles
================================================================

Run 10 (perm_top_route_6.rst) ended SIGNOFF OPEN on 28.2 ps of setup at SS
on the full-width control loop (DR-31), on 24.8 ps of hold at FF on the lane
inputs into u_tile7, and on 99.5 ps of clock pin slew at TT on one leaf net of
the merge stage. Run 11 is placed again from run 9's synthesis and floorplan
with the flow files of 975d13c and built from there by make to GDS at 14
threads on the final tile views. Its routed clock and hold stage was
finished with eco_route.tcl of 90550e3, as told below. Run 10 was run 9's
routed top with a revised clock stage, so the tables compare run 11 with
run 9 up to the detailed route.

Cause
-----

The loop leaves a tile at ctl_fw_present or ctl_fw_match, passes the spine's
AND and OR tree of all eight tiles and enters every tile again at ctl_open
and ctl_launch in the same cycle. Run 9's placer put that tree at x = 100 um,
beside u_tile1, because the spine control's other logic pulls it west, and run 10 kept that placement. The
loop from u_tile3 (pin at x = 344 um) ran 240 um to the tree and 215 um back
to u_tile7 (pin at x = 320 um), about 320 ps of SLVT wire buffers out of the
551 ps that the path spent in the spine, against the 370 ps that the budget
gives the spine. No move of a tile's clock can
help a path that leaves and enters the same tile.

The clock pin slew came from a far copy of a leaf buffer. The tree's wire
repair had hung a BUFx16f off the merge stage's leaf net
clknet_4_3__leaf__18390_ to reach one register 147 um away, and post_cts.tcl
copied that buffer beside the far register and fed the copy from its parent,
which was the leaf net itself. The leaf's BUFx8 then drove four registers
and 147 um of wire.

Fix
---

flow/top/spine_fence.tcl finds the 23 gates that lie on a path from any
tile's ctl_fw_present or ctl_fw_match to any tile's ctl_open or ctl_launch
and holds them for global placement at x = 196.8 um, midway between the
outermost pins of both kinds, on the spine's centre line. From there no
tile's round trip is longer than the one between the end tiles, about 294 um
of wire. spine_release.tcl frees them with the fence before detailed
placement. post_cts.tcl now feeds a far copy one level higher when its parent
net drives registers and lies more than 30 um from the copy (1 of 41 copies
in run 11).

Placement, at SS with placement parasitics and ideal clocks (the worst path
of each loop)::

   run 10:  u_tile3/ctl_fw_present -> u_tile3/ctl_open    slack  +14.7 ps
   run 11:  u_tile3/ctl_fw_present -> u_tile4/ctl_open    slack  +83.8 ps

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 9 (0c3c961)
     - Run 11 (975d13c)
   * - After the tree
     - 93 delay buffers out, 172 pad cells, target 729.5 ps; setup -5.6 ps,
       hold -31.3 ps after 3,875 hold buffers
     - 94 delay buffers out, 161 pad cells, target 705.8 ps; setup +4.3 ps,
       hold -30.7 ps at u_tile0/op_valid after 3,740 hold buffers
   * - Trim at global route
     - target 744.3 ps, 192 pad cells
     - target 705.1 ps, 173 pad cells
   * - Global route
     - setup -30.3 ps at u_tile2/ctl_open, hold -44.6 ps after 2,442 hold
       buffers, 0 overflow, 32 min
     - setup -12.0 ps at beat_in_data[255]_reg, hold -43.9 ps at
       u_tile0/op_valid after 2,799 hold buffers, 0 overflow, 45 min
   * - Detailed route, 14 threads
     - 0 after 7 iterations, 52 min
     - 0 after 7 iterations (13,960, 2,476, 1,717, 76, 1, 1, 0), 48 min
   * - Tile clocks and hold, routed
     - 2,098 cells added, 14,547 nets routed again, 32 min
     - 6 tiles moved, 264 cells slowed, 109 pins buffered with 110 cells;
       every net routed again, 0 after 7 iterations (13,773, 2,383, 1,577,
       70, 10, 10, 0), 46 min
   * - SLVT swaps
     - 250 cells, worst setup -24.0 ps, hold -28.9 ps (own extraction)
     - 152 cells, worst setup -16.8 ps, hold -10.6 ps (own extraction)

The first try of the routed stage routed only the touched nets and the nets
of every cell within 2 um of a new cell again, as in runs 9 and 10. It
stopped in its second iteration at DRT-1231: the scan enable pin of
u_spine_router.u_target_history.g_step[3].u_switch.in_data[35]_reg had no
access point, although every new cell sits at a lane port on the die's edge.
The cause was not found. eco_route.tcl now frees every signal net and routes
the whole top again on the kept global route (90550e3), and the stage's
second command was run by hand with the same environment as the make recipe,
on the edits that its first command had written. With the stage's log in
place, make treated the stage as done and went on to the SLVT swaps and GDS.

The tile clock step on the routed top (ps, midway between early and late;
room is the worst pin's setup slack at SS after the move, less the 8 ps guard
and the setup that its hold repair costs)::

   Tile clock: tile     chain   now_ss   now_ff  cells  move_ss  move_ff short_ps  worst pin after the move
   Tile clock: a padding cell adds 29.4 ps at SS and 17.6 ps at FF (mean of 12)
   Tile clock: u_tile0      3    348.9    213.5     -2    -50.5    -29.8      480  room -7.3 ps at op_valid (setup 52.8, hold -21.0)
   Tile clock: u_tile1      3    279.8    158.6     -1    -26.4    -15.5        4  room 0.5 ps at ctl_open (setup 8.5, hold 179.3)
   Tile clock: u_tile2      2    278.8    159.6     +0     +0.0     +0.0        7  room 30.1 ps at op_valid (setup 50.4, hold 1.2)
   Tile clock: u_tile3      1    287.8    173.3     +0     +0.0     +0.0      195  room -2.0 ps at ctl_open (setup 6.0, hold 172.2)
   Tile clock: u_tile4      3    347.1    212.0     -2    -50.4    -29.8      588  room -9.3 ps at op_valid (setup 39.6, hold -14.7)
   Tile clock: u_tile5      2    283.0    163.6     -1    -26.5    -15.5        0  room 8.0 ps at op_index[8] (setup 16.0, hold 36.8)
   Tile clock: u_tile6      4    298.0    168.3     -1    -26.1    -15.2        0  room 14.2 ps at op_index[98] (setup 22.2, hold 31.3)
   Tile clock: u_tile7      2    313.1    188.9     -1    -27.4    -16.1      361  room 8.4 ps at op_valid (setup 59.2, hold -15.8)

Every tile except u_tile2 and u_tile3 moved earlier, which the loop now
allows. u_tile0 and u_tile4 arrived 36 to 70 ps later than the other tiles
and no padding count leaves them room: the step's estimate left their
op_valid pins 21.0 and 14.7 ps short of hold after the move, which the hold
repair brought to -9.7 ps at FF in sign-off.

Sign-off
--------

``signoff run signoff/perm_top.toml -j 8 --record`` at 3e88800 (the
command's lines are in perm_top_signoff_8.txt)::

   SIGNOFF FAIL perm_top (not signed off): 26 passed; failed: clocks, electrical; open: slack

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 10 (6a41bef)
     - Run 11 (975d13c)
   * - Setup at SS, func and capture
     - -28.2 ps, 3 endpoints, u_tile3/ctl_fw_present through the spine into
       u_tile7/ctl_open
     - -15.9 ps, 8 endpoints (-81.6 ps in all),
       u_spine_router.g_group[0].g_beats.u_beat.address[1]_reg into
       beat_in_data[183]_reg; the loop is not among the failing paths
   * - Hold, func and capture
     - -24.8 ps at FF (94 endpoints), -12.1 ps at TT
     - -9.7 ps at FF (3 endpoints, -11.5 ps in all), op_valid[0] into
       u_tile0; met at TT and SS
   * - Register clock pin slew at TT (60 ps)
     - 99.5 ps on 4 pins
     - pass; the check failed only because the item's row was still in
       signoff/pending
   * - Slew (electrical, 0.32 ns)
     - pass
     - 0.341 ns at SS on clone_1_clock_gate_8/SE, 157 um from its driver
   * - Routing, LVS, DRC (148 of 740 windows), IR, gatesim, equiv, bench,
       coverage, mutants, crossings, port-register skew
     - pass
     - pass
   * - Power, test=peak, TT
     - 98.07 mW
     - 97.69 mW

The setup miss has moved to the paths from the router's beat address
registers to the merge stage's beat input registers. The address net runs
through 33 SLVT wire buffers along the spine (about 610 ps). With the late
and early derates at SS, the merge register's clock arrives 115 ps before
the router register's. Both gates' groups were padded to one mean, but their
registers spread widely (make report-clock-insertion, SS, midway between
early and late: the router gate's from 626 to 683 ps, the merge gate's from
599 to 654 ps), and this path joins the latest of one to the earliest of the
other. The hold misses are the op_valid and op_index inputs of u_tile0 and
u_tile4, the two tiles whose core_clk pins the routed stage could not bring
forward. The slew miss is a clock gate clone on the scan-enable net, whose
driver the ECO swapped to SLVT without enough effect.

Flat timing (make flat-timing, same SPEF) gives the same setup figure, hold
-11.9 ps at FF in func, and hold -18.3 ps at SS in shift on op_index[893]
into u_tile7's operand buffer, which sign-off's view-based timing meets. The
tile's input buffers for op_index[109] and four neighbours sit 89 to 114 um
from their pins, and the views count that pin wire twice (once in their
tables and once as a lumped pin load), so they are about 15 ps optimistic
for hold on those pins.

Not done in this run: a setup ECO on the beat paths (a pad on the merge
gate's branch, or the router's address net split by group), a buffer on the
scan-enable wire, and the IR and hold reports and hand-off on this run's
databases.
