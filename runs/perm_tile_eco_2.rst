Tile ECO 2: timing read from the extracted wires
================================================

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

First routes
------------

The first two detailed routes, which destroyed only the touched nets' wires,
stopped about 25 minutes in at 3 threads, with::

   [ERROR DRT-1231] Pin res_data\[47\]_reg/SE does not have access point

The pin is on the scan enable net, which was not touched, 27 um from the
nearest new cell. Padding the new cells by two sites did not change it.

Full route from the kept placement
----------------------------------

eco_apply.tcl (commit 52b53eb) now destroys every signal wire after the edits
and routes the whole tile again from new guides, keeping the placement. At 8
threads, beside the top's run, the route took 75 minutes and converged::

   [INFO DRT-0199]   Number of violations = 8948.
   [INFO DRT-0199]   Number of violations = 1303.
   [INFO DRT-0199]   Number of violations = 997.
   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

Two faults of the ECO came out on the way. global_connect skips a
don't-touch cell, so the two scan output buffers had no supply connection;
eco_edits.tcl now connects them when it makes them (01d8b9d), and the routed
database was mended the same way. A sign-off try (slack and electrical only)
then passed setup (+1.7 ps) and hold (+2.5 ps), and found seven pins of one
112-load net (net2217, driven by place2218, a BUFx10) 0.5 ps over the
320 ps slew limit at FF. A second ECO session on the routed database (the
slew step, 3d2b47d) reads the slews against 300 ps and swaps their drivers to
SLVT. It swapped place2218, and the worst of those pins read 317.5 ps in its
own extraction. The tile was then finished, and its views written again. The
abstract LEF is identical to that of fa90a90.

Result
------

The full ``signoff run`` of the tile at 5ad5a5e ended in SIGNOFF PASS, with
26 checks passed (runs/perm_tile_signoff_2.txt):

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First ECO (fa90a90)
     - ECO 2 and slew step (5ad5a5e)
   * - Setup, worst of every mode and corner
     - -21.5 ps
     - +1.7 ps
   * - Hold, worst of every mode and corner
     - -6.6 ps
     - +2.5 ps
   * - Slew, capacitance, port buffers
     - scan_out[0] and scan_out[1] unbuffered
     - pass
   * - Cell area
     - 3,124.5 um2
     - 3,124.8 um2
   * - Power, test=peak, TT
     - 10.80 mW
     - 10.80 mW
   * - Verdict
     - SIGNOFF FAIL, 24 passed
     - SIGNOFF PASS, 26 passed

The top of run 6 was built against the views of fa90a90, because the tile was
not finished when the top started. The LEF is the same, so the top's
floorplan and routing hold, and the top's sign-off reads the new views and
GDS.
