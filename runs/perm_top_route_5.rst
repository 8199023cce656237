Top run 8: one insertion target for the spine and the tiles, tile pins buffered, views with the tile's derate
=============================================================================================================

Run 7 of the top (73426d0) ended SIGNOFF FAIL on setup (-23.0 ps, router
beat registers into the merge stage), on one slew pin (0.3506 ns on
beat_out_data[82]) and on port-register skew (54.9 ps), and the project's
flat timing read -52.6 ps of setup between tiles that the view-based
sign-off passed. Run 8 puts every fix below into one run. A first attempt
at run 8 ended with its machine during global route. This run rebuilt both
levels from a clean build folder: the tile as tile run 5
(perm_tile_route_2.rst), the top from synthesis with the flow files of
6419101 at 14 threads.

Causes
------

- Spine clock tree. The tree builder balances each gated net on its own and
  puts its own delay buffers (``delaybuf_*_core_clk``) on each branch
  toward the latency that the tiles' views ask for. Nothing balanced the
  router's gated branch against the merge stage's, so in run 7 the launch
  clock of the router's beat registers passed nine delay buffers (709 ps)
  and the capture clock of the merge stage two (555 ps). The port registers
  hang under the same branches, hence the port skew.
- Tile output nets. A tile output pin drives its top net through the
  tile's own output cell, which the top's repair cannot size, and
  beat_out_data[82] ran 139 um to three registers.
- Views kinder than flat timing. The views were written at an ideal input
  slew, and the timing model leaves the SDC's derates out while the top
  derates no check arc of a macro. Both made a tile input look better in
  sign-off than in flat timing (DR-28, DR-29).

Fixes
-----

- flow/top/clock_balance.tcl (51dede2), after the tree: the builder's
  delay buffers are taken out, the spine's registers are grouped by the
  first gate, mux or port above them, and each tile counts as a group at
  its core_clk pin arrival plus the view's insertion. Every group is padded
  with BUFx8 chains up to the latest one, ahead of its gate's clock pin.
  flow/top/clock_trim.tcl (7957b88) trims the chains on a first global
  route toward the tiles' mean. The target is stated in the specification,
  section Clock structure.
- flow/top/post_cts.tcl (51dede2): tile output nets longer than 60 um get a
  BUFx4f beside the pin; flow/top/pre_grt.tcl gives the top's outputs a
  320 ps slew limit.
- The tile views carry setup and hold tables over four input slews and a
  320 ps slew limit (6b305b8), and each input's tables carry the derate
  measured inside the tile (5db7503).
- scripts/flat_timing.tcl counts the port budgets from the spine's own
  registers, as sign-off does (b75ae94).
- The top is placed on the final tile views. A trial placed it on the views
  of the tile's clock tree stage while the tile was routed, but that LEF's
  obstructions end 11 nm short of the routed tile's (6419101).

Trial on the clock-tree views
-----------------------------

The trial ran synthesis to global route at 4 threads on the views of the
tile's clock tree stage (tile insertion 377.3 ps at SS, against 370.5 ps in
the final views). It showed the balance working and served to judge the
flow before the real run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Trial (clock-tree views)
   * - After the tree
     - 96 delay buffers out, 155 pad cells, target 729.9 ps; setup +23.7 ps
       (flow, 5 endpoints within the 30 ps margin), hold +6.0 ps with 1,661
       hold buffers
   * - Trim at global route
     - target 740.6 ps, group means 729.7 to 752.0 ps, 160 pad cells
   * - Global route
     - 0 overflow, setup +1.7 ps (flow), hold +6.5 ps, 27 min

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 7 (73426d0)
     - Run 8
   * - After the tree
     - setup +10.7 ps, hold +2.4 ps (1,970 hold buffers)
     - 95 delay buffers out, 170 pad cells, target 727.8 ps; 34 clock pins
       moved and 79 far pins given 35 leaf-buffer copies; 206 tile output
       nets buffered at the pin; setup +17.7 ps (3 endpoints within the
       30 ps margin), hold -16.4 ps at u_tile4/op_valid after 2,046 hold
       buffers
   * - Trim at global route
     - none
     - target 725.7 ps (the tiles' mean), 182 pad cells; group means 712.3
       to 737.1 ps, against 684.6 to 783.5 ps before the trim
   * - Global route
     - setup -20.2 ps, hold +11.7 ps, 0 overflow
     - setup +24.2 ps, hold -23.2 ps at u_tile4/op_valid (190 hold
       buffers), 0 overflow, 663 buffers in 303 nets for slew, 25 min
   * - Detailed route, 14 threads
     - 0 after 7 iterations, 1 h 22 min
     - 0 after 8 iterations (14,279, 2,391, 1,632, 78, 13, 12, 12, 0),
       1 h 20 min
   * - Design area at route
     - 51,858 um2
     - 51,977 um2

Before padding, the tiles' registers arrived between 636.8 ps (u_tile6) and
727.8 ps (u_tile4) at SS, and the spine's groups between 198.5 ps (the
port's own registers) and 674.0 ps, so the latest tile set the target. The
flow's figures above are on estimated or routed-estimate wires, with the
flow SDC, where the lane inputs keep both budgets: a hold buffer there costs
setup on the same path, and the hold repair stopped at u_tile4/op_valid.

The top's tree, trim and global route read the tile views of tile run 5
before its timing step and before the derate was added to the views. The
tile views changed after that, so make, which then wanted to build the
top's tree again, was stopped after the detailed route, and the ECO and the
finishing stages were made with the tree's database marked old
(``make -o .../4_1_cts.odb``). The ECO and sign-off read the final views. A
clean ``make signoff`` builds the top's tree on the final views.

ECO and finish
--------------

The top ECO timed the routed top on its own extraction with the flow SDC
and the final tile views::

   ECO round 0: 96 endpoints within 15 ps, worst -20.2 ps
   ECO round 0: 95 cells to SLVT
   ECO round 1: 48 endpoints within 15 ps, worst -3.8 ps
   ECO: 96 cells swapped to SLVT, 0 kept for hold
   ECO: _24134_ to OA21x2_ASAP7_75t_SL for slew
   worst slack max -3.8
   worst slack min -43.1

Clock insertion on the routed top
---------------------------------

make report-clock-insertion on the final database with sign-off's SPEF
(midway between early and late, ps). Each tile is its core_clk pin arrival
plus the insertion of its view (370.6 ps at SS, 217.8 ps at FF):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - SS min / mean / max
     - FF min / mean / max
   * - core_clk (the port's own registers)
     - 5
     - 662.2 / 662.3 / 662.4
     - 384.1 / 384.1 / 384.2
   * - u_router_gate_a
     - 838
     - 652.8 / 666.7 / 681.2
     - 373.3 / 389.5 / 400.7
   * - u_router_gate_b
     - 685
     - 633.6 / 650.3 / 663.4
     - 363.8 / 375.5 / 385.4
   * - u_merge_gate_a
     - 384
     - 611.0 / 642.0 / 684.8
     - 339.2 / 366.6 / 405.9
   * - u_merge_gate_b
     - 385
     - 632.2 / 658.0 / 700.1
     - 357.2 / 380.6 / 413.5
   * - the other 20 clock gates and 2 clock muxes
     - 1,141
     - means 639.6 to 680.2
     - means 363.4 to 394.9
   * - u_tile0 to u_tile7
     - 8 tiles
     - 667.3 (u_tile5) to 727.0 (u_tile4)
     - 383.2 (u_tile6) to 430.9 (u_tile4)

All 27 register groups have their means within 40.6 ps of each other at SS
(run 7: the router's registers at 768 ps and the merge stage's at 636 ps).
The tiles spread by 59.7 ps: their pin arrivals on the routed wires differ
from the routed estimate that the trim used by up to 50 ps (u_tile5 and
u_tile6 at 717 ps after the trim, 667 ps routed), and u_tile4 arrives 60 ps
after the spine's mean. The tiles' late arrival at u_tile4 is what the lane
inputs' hold misses below run into.

Tile output nets
----------------

make report-tile-nets with sign-off's SPEF: 2,456 nets at tile output pins.
Every net driven by a tile pin now reads under 0.12 ns at SS (the worst
0.1187 ns on beat_out_data[230], 67 um, against run 7's 0.3506 ns on
beat_out_data[82]), and sign-off's electrical check passes with its worst
pin at 0.275 ns. Behind the pin buffers, seven nets read above 90% of the
0.32 ns limit in the report: four scan_out ports driven by their output
buffers over 229 to 386 um (0.309 to 0.832 ns), and three ring_data nets
between neighbouring tiles driven by the new pin buffer over 164 um (0.342
to 0.400 ns). Sign-off's slew check does not list any of them; the
difference between the report and sign-off on these nets was not traced.

Flat timing against sign-off
----------------------------

make flat-timing times both final netlists flat with sign-off's SPEF of each
level, counting the port budgets from the spine's own registers as sign-off
does. For the worst boundary path of each class, the flat figure and
sign-off's view-based figure:

.. list-table::
   :header-rows: 1

   * - Class
     - Flat (make flat-timing)
     - Sign-off (tile views)
     - Run 7, flat / sign-off
   * - Setup through a tile edge, func SS
     - -7.1 ps, u_tile7/ctl_index_valid_reg to u_spine_router.read_select[120]_reg
     - -3.0 ps, the same path
     - -52.6 / +51.7 ps (u_tile3 to u_tile7 through the spine)
   * - Hold into the tiles, func FF
     - -44.8 ps, op_valid[4] to u_tile4/u_operand_buffer.write_pointer_reg
     - -42.9 ps, op_valid[4] into u_tile4
     - -10.9 ps / met
   * - Hold into the tiles, func SS
     - -36.1 ps, op_index[546] into u_tile4's operand buffer
     - -24.2 ps, op_index[552] into u_tile4
     - not read
   * - Hold across the boundary, shift SS
     - -5.5 ps, op_index[434] into u_tile3's operand buffer
     - met
     - -1.6 ps / met

The whole flat run (make flat-timing, slacks in ps)::

   mode     corner   parasitics  setup_wns    setup_tns   hold_wns     hold_tns cross_setup cross_hold  verdict
   func     slow     spef             -7.1        -87.6      -36.1      -1268.2        -7.1      -36.1  FAIL
   func     typical  spef            174.0          0.0      -38.3      -2517.8       174.0      -38.3  FAIL
   func     fast     spef            237.1          0.0      -44.8      -9038.9       237.1      -44.8  FAIL
   shift    slow     spef            933.7          0.0       -5.5        -14.1      1445.3       -5.5  FAIL
   shift    typical  spef            954.7          0.0      -16.9       -151.0      1674.0      -16.9  FAIL
   shift    fast     spef            965.9          0.0      -26.3       -700.9      1792.4      -26.3  FAIL
   capture  slow     spef             -7.1        -87.6      -36.1      -1268.2        -7.1      -36.1  FAIL
   capture  typical  spef            174.0          0.0      -38.3      -2517.8       174.0      -38.3  FAIL
   capture  fast     spef            237.1          0.0      -44.8      -9038.9       237.1      -44.8  FAIL

On the setup path the two agree to 4.1 ps. The tile's output reaches its pin
at 898.9 ps flat and at 896.3 ps through the view's clock-to-output arc
(560.8 ps after the pin), the tile's own clock runs from its pin at 334.6 ps
through its mux, root gate and six delay buffers to the register at
744.2 ps, and both sides take 22.6 ps of common-path credit for the spine's
shared tree. The 104 ps between the two in run 7 is gone: the views now
carry the input slew and the derate inside the tile. Flat hold at FF agrees
with sign-off to 1.9 ps. At SS the flat hold reads 11.9 ps worse than the
views, on another endpoint. The view gives each output's earliest
clock-to-output the latest delay, 9 to 21 ps kinder than the netlist (the
hand-off port comparison), which is left open.

Sign-off
--------

``signoff run signoff/perm_top.toml -j 8 --record`` at e72915f (the
command's lines are in perm_top_signoff_5.txt)::

   SIGNOFF FAIL perm_top (not signed off): 26 passed; failed: clocks, electrical; open: slack

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 7 (73426d0)
     - Run 8
   * - Setup at SS, func and capture
     - -23.0 ps, 10 endpoints, address[0] to beat_in_data[22]
     - -3.0 ps, 12 endpoints, u_tile7/ctl_index_valid to read_select[120]
   * - Hold, every mode and corner
     - +5.5 ps
     - -24.2 ps at SS, -36.7 ps at TT, -42.9 ps at FF (732 endpoints), lane
       inputs into u_tile4 and its neighbours
   * - Port registers within 50 ps of the mean clock arrival
     - 54.9 ps, 2 of 7
     - pass
   * - Slew at SS (0.32 ns)
     - 1 pin, 0.3506 ns
     - pass, worst pin 0.275 ns
   * - Static drop, routing, LVS, gatesim
     - pass
     - pass
   * - Power, test=peak, TT
     - 94.7 mW
     - 97.1 mW
   * - DRC
     - pass
     - pass (148 of 740 windows drawn)
   * - Mutants
     - 29 of 30
     - pass, one survivor (bit 15 of the claimed map, proved equal by make
       formal-mutants)

The electrical and clocks checks failed only on their pending rows, under
which nothing failed any more; both rows are taken out. The hold misses are
new in this run and come from the views: each tile input's hold value grew by
the derate inside the tile (24 to 30 ps), which the top's tree and global
route did not see, on top of u_tile4's late clock.

Own checks on run 8
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - make scan-shift-final
     - pass, tile 2 chains and top 20 chains (longest 1,786 flops), 1,000
       shift cycles
   * - make own-capture-pulses
     - pass on the RTL, the final tile and the final top netlist (0 of 1,064
       probes wrong in func)
   * - make own-slvt
     - pass, tile 15.69%, top 9.62%, block 14.77%
   * - make own-floorplan
     - 25 of 25 items, shift edges 25.9%
   * - make flat-timing
     - fail, see above
   * - make formal-mutants
     - five of six survivors proved equal; request_seen differs
   * - make own-idle-power
     - pass, idle 3.02 mW, 3.1% of the 97.08 mW peak
   * - make own-shift-ir
     - pass, tile 0.049%, top 0.317% (run 7: 1.054%) at 24.8 mW
   * - make handoff
     - every view read back without error; the port comparison fails its
       10 ps tolerance at both levels (the top's views carry no derate yet,
       16 to 40 ps kinder at the inputs)
   * - make ir-hold-reports
     - func drop tile 0.464% (SS) and 0.500% (FF), top 0.804% (SS) and
       0.827% (FF); tile shift drop 0.055% at SS; the rest had not finished
       when this record was written

Next run
--------

The next top run builds its tree on the final views (make now does this
when the views change). The lane inputs need either the tiles within the
insertion target on the routed wires, which the trim on the routed estimate
missed by up to 50 ps (a trim on the extracted database would see it), or
a hold budget at the lane inputs in the specification, since a register-file
slice's own clock-to-output gives the block more than 0 ps of hold.
