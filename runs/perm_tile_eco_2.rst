Tile ECO 2: timing read from the extracted wires (stopped)
==========================================================

The first ECO on the routed tile (fa90a90) swapped cells to SLVT until its own
session saw every path within 90 ps of meeting, and sign-off still read
-21.5 ps of setup on the lane index paths into the tag compare and -6.6 ps of
hold at FF. The 90 ps margin was there because that session read the lane
paths 86 ps faster than sign-off did.

Cause
-----

The ECO session ran ``extract_parasitics`` but never wrote and read back the
SPEF, so the timer ran on the routed tile with no wire parasitics at all. A
one-corner session on the same database showed it plainly::

   session                                         worst setup (SS)   worst hold
   extraction only (the first ECO)                 +85.5 ps           -32.8 ps
   sign-off's SPEF read with read_spef             -21.5 ps            7.9 ps
   sign-off, func, SS                              -21.5 ps

Sign-off's extraction and the flow's 6_final.spef agree (median ratio 1.00
for both total capacitance and resistance over 2,000 nets), so the tile's
views, which read 6_final.spef, were not affected. The tile-level row "+63.9"
in the run table for tile 4 came from the same session and is wrong.

Fix (branch tile-eco-2)
-----------------------

The ECO scripts of branch tile-eco-2 (commit e8edb4a) write the extraction as 5_4_eco.spef and reads it for
both corners before it reads the constraints, and times the edits in the
sign-off func mode. With the wires in, its worst setup before any edit was
-22.6 ps, against sign-off's -21.5 ps. The repair margin is now 15 ps.

The edits, each found from the paths themselves:

- SLVT swaps on the cells of paths within 15 ps, but only where the cell's
  output keeps 12 ps of hold slack, and never on a hold buffer. The first
  ECO's swaps of hold buffers caused its hold miss.
- Hold buffers moved off a shared lane input segment onto the branch that
  needs them (one buffer, hold3951).
- A buffer ahead of the clock pin of head_match_reg and ctl_fw_match_reg,
  which still missed by 15.6 and 14.4 ps, had 479 and 75 ps of setup after
  them, and 15.4 and 28.6 ps of hold before them.
- A buffer on each scan output (scan_out[0] and scan_out[1]), which the
  stitch had left on the chain's last flop.

In its own session the tile then read +5.0 ps of setup and +1.9 ps of hold,
with 23 swaps, 5 new cells and 6 netlist edits. eco_apply.tcl makes them on a
fresh copy of the routed database, legalizes only the new cells, destroys the
touched nets' wires and routes them again.

Result
------

The detailed route stopped twice, about 25 minutes in at 3 threads, with::

   [ERROR DRT-1231] Pin res_data\[47\]_reg/SE does not have access point

The pin is on the scan enable net, which was not touched, 27 um from the
nearest new cell. Padding the new cells by two sites did not change it. The
next try destroys that net's wires as well, as the tool's note on ECO routing
advises, or routes the whole tile again from its guides. Until an ECO of this
kind routes clean, the tile of main keeps the first ECO (fa90a90), and the
top was built and signed off with that tile.
