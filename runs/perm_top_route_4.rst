Top run 7: VSS rail reached, far clock pins on their own leaf, tiles' clock one buffer later
===========================================================================================

Run 6 of the top (flow 52b53eb, sign-off at 619ead4) failed sign-off on the
static VSS drop (2.53% against the top's 1.8% share) and on two clock pins at
61.4 ps against the 60 ps clock-pin slew limit at TT, and left setup at
-13.4 ps on four lane inputs and nine pins over the 320 ps slew limit at SS.
Run 7 was built at 7 threads to global route (two arms side by side) and 14
threads for the detailed route, against the tile views of 5ad5a5e, from run
6's synthesis (no input of synthesis changed), restarting at the power grid.

Causes
------

- VSS drop: the spine's last VSS rail (y 114.48) had no via to the M5 straps,
  which pdngen stopped at the tiles' halo. The grid script of 619ead4 keeps no
  halo above and below the tiles.
- Clock-pin slew: under the router's middle-settings gate the tree has three
  levels and its leaves span 64 um; the register at 84.5 um hung on a leaf
  driver at 137.1 um (``clknet_3_0_0__18389_``, 8 sinks), and no leaf of the
  same tree lay nearer, so the move of run 6 left it.
- Setup on the lane inputs: the path is the port, one input buffer
  (20.5 ps) and the tile pin; nothing on it can be repaired. The budget of
  450 ps counts from the spine's mean register clock arrival (717 ps at SS),
  while the tree brought the tiles' core_clk pins in at 228 ps, with 401 ps of
  insertion inside the tile: the tiles' registers clock about 88 ps ahead of
  the spine's. The tiles' outputs into the spine (``read_select``) kept
  +21.4 ps, the spine's paths into the tiles +52 ps, the hold from the spine
  into the tiles +137 ps at SS (OpenSTA on sign-off's SS extraction of run 6).
- Slew at SS: the nine pins sit on nets of 67 to 84 um driven by x1 cells
  (``_09045_`` from a NAND2x1, HPWL 83.6 um; ``_00155_`` from an SDFHx1, HPWL
  67.7 um). The repair at global route aimed at 80% of the limit on the
  routed estimate, and the routed extraction read up to 39% more.

Fixes
-----

- flow/top/pdn.tcl (619ead4): the tiles' macro grid keeps its halo only left
  and right, so the spine's straps reach the last rails above and below the
  tiles.
- flow/top/post_cts.tcl: after the move of far pins to nearer leaves, the
  register clock pins still more than 30 um from their leaf driver, in groups
  at most 25 um across, get a copy of their leaf buffer at their centre,
  driven from the leaf's own parent net, so they keep the tree's depth. Run 7
  moved 35 pins and gave 85 pins 36 copies.
- flow/top/post_cts.tcl with PERM_TILE_CLOCK_DELAY (flow/top/config.mk): one
  BUFx8 in front of each tile's core_clk pin, beside the pin in the spine.
- flow/top/pre_grt.tcl: the slew and capacitance repair at global route aims
  at 65% of the limits (80% before).

Trials
------

A 280 ps slew limit in the flow SDC was tried first, from the grid on (commit
d0e3e2a). Placement then buffered the router's high-fanout nets in longer
chains along the spine: after the tree, the worst path ran from
``u_beat.address[1]`` through 45 BUFx12f to ``beat_in_data[255]``, and setup
repair stopped at -107 ps (run 6: -12 ps with the 30 ps margin)::

    final |  0 |  911 |  67 |  7 |  86 | +0.0% | -107.266 | -146.8 | -3812.4 | 311 | beat_in_data\[255\]_reg/D

Both arms of that trial were stopped after the tree; the limit was taken out
again (37c31c0) and the margin raised at global route only.

The tile clock delay was judged at global route, with two arms from the same
grid, placement and tree (7 threads each, side by side):

.. list-table::
   :header-rows: 1

   * - Arm
     - Setup after the tree (flow)
     - Setup at global route (flow)
     - Hold at global route
     - Overflow
   * - without the delay
     - -9.3 ps, u_tile4/op_valid (2,361 hold buffers)
     - -46.1 ps, u_tile4/op_valid, 516 endpoints
     - stopped during the hold repair
     - 0
   * - with one BUFx8
     - +10.7 ps (1,970 hold buffers)
     - -20.2 ps, u_tile4/op_valid, 312 endpoints within the 30 ps margin
     - +11.7 ps (641 hold buffers)
     - 0

The arm with the delay went on (73426d0). A static drop check on its global
route database, with sign-off's grid scripts and the activity of run 6's
sign-off, read VSS 0.68% and VDD 0.74% (run 6's layout: VSS 2.53%).

Results
-------

After the tree the flow read +10.7 ps of setup and +2.4 ps of hold (1,970
hold buffers). At global route it read -20.2 ps with 0 overflow, after 711
buffers in 332 nets for slew. The detailed route converged to 0 violations in
7 iterations (1 h 7 min of routing iterations, 1 h 22 min for the step at 14
threads). The design area at route is 51,858 um2 (run 6: 51,739).

The top ECO (73426d0) timed the routed top on its extraction with the flow
SDC: 89 endpoints within 15 ps, worst -27.4 ps; 126 cells swapped to SLVT,
3 kept for hold; worst -23.9 ps after, on ``address[0]`` to
``beat_in_data[22]``, whose two scan flops the ECO does not swap. A trial that
let it swap scan flops swapped none, since their hold guard held, and was
taken back. Six drivers were swapped for slew.

Sign-off
--------

``signoff run signoff/perm_top.toml -j 10 --record`` at 73426d0 (the
command's lines are in perm_top_signoff_4.txt): SIGNOFF FAIL, 25 checks
passed, as in run 6, but on other items.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 6 (619ead4)
     - Run 7 (73426d0)
   * - Static drop (1.8% share)
     - VDD pass, VSS 2.53%
     - VDD 1.05%, VSS 1.15%, pass
   * - Clock-pin slew at TT (60 ps)
     - 61.4 ps on 2 pins
     - pass
   * - Port registers within 50 ps of the mean clock arrival
     - pass
     - 54.9 ps, u_spine_router.u_loop.assigned[46]_reg (721.3 ps, mean 666.4 ps), 2 of 7
   * - Setup at SS, func and capture
     - -13.4 ps, 4 endpoints (op_valid into the tiles)
     - -23.0 ps, 10 endpoints, address[0] to beat_in_data[22]
   * - Hold, every mode and corner
     - +7.9 ps
     - +5.5 ps (capture, FF)
   * - Slew at SS (0.32 ns)
     - 9 pins, worst 0.3561 ns
     - 1 pin, 0.3506 ns (beat_out_data[82], driven by u_tile2)
   * - Power, test=peak, TT
     - 94.6 mW
     - 94.7 mW
   * - DRC, LVS, routing, equivalence, gate simulation, mutants
     - pass
     - pass

The command also failed the drop and the clock-slew items a second time for
their pending rows, which nothing failed under any more; the rows were taken
out (0856dbd).

What is left
------------

- The setup misses are the router's beat registers (``u_beat.address``) into
  the merge stage's ``beat_in_data`` registers. The launch clock passes nine
  of the tree builder's delay buffers and arrives at 709 ps; the capture
  clock, under the merge stage's gate, passes two and arrives at 555 ps. The
  data path is a chain of buffers along the spine from placement's slew
  repair. A later run can delay the merge stage's tree after the tree is
  built (its registers' outputs into the tiles kept 52 ps or more of setup in
  run 6), which would also help the flat hold into tile 6's beat registers.
- The slew pin is on a net that a tile's output pin drives over 139 um; a
  buffer at the pin, placed before the route, would serve.
- The port-register skew has not been traced yet.
