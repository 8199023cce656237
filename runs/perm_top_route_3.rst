Top run 6: power grid clear of the halos, clock pins on near leaves
===================================================================

Run 5 of the top (2376b14) failed sign-off on static drop (VDD 3.34%, VSS
2.78%, against the top's 1.8% share), on 7 markers of V5.M5.EN.1 along the
south edge, on 20 clock pins over the 60 ps clock-pin slew limit at TT, and
on setup (-41.8 ps at SS) and hold (-0.8 ps at FF). Run 6 was built with the
flow files of 52b53eb at 12 threads, from the same synthesis and placement,
against the tile views of fa90a90 (a copy in the build folder, so that the
tile could be finished and signed off while the top ran).

Causes
------

The drop map of run 5 showed one band, not a slope. Every cell of the north
port strip read 18 to 23 mV of VDD drop over the whole width of the die,
while the rest of the die read 1 to 8 mV. The floorplan log had the reason::

   [WARNING PDN-0110] No via inserted between M5 and M6 at (7.8600, 189.5680) - (7.8840, 189.6000) on VDD

63 times, once for each VDD M5 strap of the strip. The strip's VDD M6 strap
reached 0.07 um into the north tiles' halo, so pdngen cut it back to the
channels and left a 32 nm sliver that no via fits. The strip's cells were fed
only through their rails. pdngen also takes a strap's offset to its centre
line, where the grid script had subtracted half the width, so every M5 strap
sat half a width off its track.

The DRC markers were the same kind of fault at the south strip. Its VSS M6
strap ended flush with the top of the one-track M5 straps, so V5 had no M5
beyond it on either end. A scan of the grid found 21 such vias in run 5.

The spine's top 8 um had no M6 strap, because the spine's strap pairs were
counted from the bottom at a 5.4 um pitch. The worst VSS point (19.5 mV) was
there, beside the north tiles, and was taken for the same cause. Run 6 showed
that it was not (see What is left).

The clock pins over the slew limit were under the merge stage's clock gates,
whose registers lie in two groups 150 um apart. The tree builder balances its
leaves by sink count, and hung single registers on leaves of the other group::

   clknet_4_6__leaf__18390_  driver at x 166.5  registers at x 303.3, 307.0, 308.3, 117.3, 119.1, 133.2

Fixes
-----

- Every M6 strap of the strips and the spine keeps 0.7 um clear of the tile
  halos, the outer strip straps keep 0.75 um from the core edge, and the
  spine's straps alternate VDD and VSS at most 2.7 um apart over its full
  height (16 straps, 2.409 um apart). The M5 straps are centred on their
  tracks. The floorplan log of run 6 has no PDN-0110 warning, and the via scan
  finds none of the 21 flush vias.
- After the tree, each register clock pin more than 30 um from its leaf
  driver moves to the nearest leaf of the same tree at the same depth, if that
  halves the distance. Run 6 moved 36 pins. The farthest register under the
  merge stage's gates then sat 36 um from its leaf driver, and 67 um under the
  router's middle-settings gate, whose tree has only three levels and no
  nearer leaf.
- The flow repairs to 30 ps of setup and 15 ps of hold (0 and 10 before).

Results
-------

Global placement and its repair came out identical to run 5, since the grid
does not enter placement. After the tree, repair reached -0.8 ps (run 5
-2.9 ps) with 1,765 hold buffers. At global route the flow read -37.2 ps with
0 overflow (run 5 -49.6 ps). The detailed route converged to 0 violations
after 7 iterations in 1 h 51 min.

The top ECO (56eb05c) then timed the routed top on its extraction with the
flow SDC and the tile's new views. It found 111 endpoints within 15 ps
(worst -23.2 ps), swapped 160 cells to SLVT (worst -13.0 ps after), and
swapped 11 drivers of slow edges for slew. A first try with the func SDC saw
863 ps of setup slack, because under its case analysis OpenSTA passes no
edge through the spine's clock gates. The finishing stages and the GDS merge
were run again with the tile of 5ad5a5e.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 5 (2376b14)
     - Run 6 (619ead4)
   * - Setup, SS
     - -41.8 ps, 186 endpoints
     - -13.4 ps, 4 endpoints (op_valid[7] to u_tile7/op_valid)
   * - Hold, every mode and corner
     - -0.8 ps at FF, 2 endpoints
     - +7.9 ps
   * - Slew at SS
     - 2 pins, worst 0.3265 ns
     - 9 pins, worst 0.3561 ns
   * - Clock-pin slew at TT
     - 20 pins, worst 143.3 ps
     - 2 pins, worst 61.4 ps
   * - Static drop
     - VDD 3.34%, VSS 2.78%
     - VDD pass, VSS 2.53%
   * - DRC
     - 7 markers of V5.M5.EN.1
     - pass
   * - Levels
     - tile FAIL
     - pass
   * - Verdict
     - SIGNOFF FAIL, 21 passed
     - SIGNOFF FAIL, 25 passed (failed: ir, clocks; open: slack, electrical)

Own checks on the run 6 databases: floorplan, SLVT share, clock-path slew,
capture pulses, idle power (3.0% of peak) and the final scan shift (all 22
chains intact, after the test's flop models got their output delay) pass.
Flat timing reads +3.8 ps of setup, and hold misses at the top's ports
(-18.2 ps at SS in func, -51.7 ps at FF in shift).

What is left
------------

The VSS drop is all in one row. Its cells read 17.7 mV, and the row below
2.4 mV. The spine's last row has its outer VSS rail at y 114.48, on the
edge of the north tiles' halo, and pdngen stopped the M5 straps one rail
short of it, so that rail was fed from the channels alone, under the core
clock's delay buffers. The grid script now keeps no halo above and below the
tiles; on the floorplan the VSS straps then run to 114.503 with vias on that
rail, and the VDD straps reach the south tiles' edge rail at 76.95. This was
not run through the flow in this run.

A metal ECO on the routed top was tried as well: carry each strap that stops
short of such a rail on to it, with a copy of its last via stack, wherever no
signal shape lies within 50 nm. Of the 107 strap ends at the two edge rails,
103 were blocked by M4 signal wires along the rail (and 55 on M2 too), and
the six that were free lie near the die's west and east ends, far from the
hotspot at x 150 um. The ECO was not applied, and the fix waits for the next
run of the flow.

The two clock pins over 60 ps hang on a three-level tree under the router's
middle-settings gate, whose leaves span up to 64 um. The setup misses are the
lane inputs into tile 7's op_valid pin, where the 450 ps input budget counts
from the spine's mean register clock arrival (717 ps at SS). The nine slew
pins lie on long nets whose drivers the ECO swapped to SLVT, which was not
enough. Each needs new wires or a new tree, so none was taken further in
this run.
