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
there, beside the north tiles.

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
  halves the distance. Run 6 moved 36 pins; no leaf of the merge stage's gates
  then spans more than 36 um.
- The flow repairs to 30 ps of setup and 15 ps of hold (0 and 10 before).

Results
-------

RESULTS_PENDING
