Tile run 5: rebuilt at pinned thread counts, and a timing step after the ECO's route
====================================================================================

The build folder of the earlier runs was lost with its machine, so the tile
was built again from the committed files, from synthesis to its views. The
flow files are those of the signed-off tile (5ad5a5e) except for the thread
counts, now pinned in flow/tile.mk at 8 up to the clock tree and 10 for the
route and the ECO (a365487), and the views (6b305b8, 5db7503). The run record
of the signed-off tile used 8 threads for its route and ECO, and the make
default was then 4, so that tile could not be rebuilt exactly.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to clock tree
     - 8 min
     - repair after the tree 67 s
   * - Detailed route, 10 threads
     - 50 min
     - 8,477, 1,090, 860, 26, 7, 7, 0 violations
   * - ECO (eco.tcl on the filled route)
     - 44 min, nearly all of it the full route
     - 8 cells to SLVT, worst setup +0.7 ps before it; 2 scan outputs
       buffered; 8,410 to 0 violations in 7 iterations
   * - Slew step
     - 3 min
     - place1842 to BUFx10 at SLVT
   * - Timing step (new)
     - 12 min
     - see below

First sign-off
--------------

The full ``signoff run`` after the slew step ended in SIGNOFF FAIL with 25
checks passed and two failed::

   FAIL  crossings    4 of 7 items passed, 143 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: ring_write_data[2]_reg (ring_clk) to scan_out[0] (core_clk)
   FAIL  slack        40 of 45 items passed, 489 s
           fail setup/func/SS: -0.001822 ns (at least 0), op_index[109] to head_match_reg/D; 1 of 7200 endpoints miss
           fail hold/func/FF: -0.002489 ns (at least 0), ctl_open to op_ready_reg/D; 1 of 7085 endpoints miss
           fail hold/shift/FF: -0.005484 ns (at least 0), ctl_open to op_ready_reg/D; 1 of 7200 endpoints miss

- Scan chain 0 is stitched by location, and its last flop is the ring-tree
  register nearest the chain's return. In this placement that is
  ring_write_data[2]_reg, where the configuration named [30]. The entry now
  names [2], with the reason unchanged (scan_out is read only in shift
  mode, where every flop runs on shift_clk). A prefix match of the name was
  tried first and is not accepted by the command.
- The setup path runs from op_index[109] through nine cells that are all
  SLVT already. The port carries 25.4 fF and switches in 209 ps at SS,
  because its input buffer (a BUFx12f) stands far from the pin. Nothing on
  the path could be swapped.
- The hold path runs from ctl_open through two hold buffers at RVT, an AND4
  at RVT and an OA21 at LVT into op_ready_reg. The ECO's full route had
  moved both paths by a few ps, since the ECO found its edits on the route
  before it.

Timing step
-----------

flow/tile.mk now runs a third ECO session on the routed tile after the slew
step (ee42e2f), in func mode with sign-off's extraction, with three steps:
SLVT swaps, a buffer ahead of the clock pin of a register that still misses
setup, and for hold a BUFx2 at RVT ahead of the data pin where that pin has
40 ps of setup, then slower thresholds on the path's cells. Its hold margin
is 4 ps, because shift mode read the same path 3 ps worse than func mode::

   ECO: clock of head_match_reg delayed, 1.8 ps short, 515.3 ps after it, 32.5 ps of hold
   ECO: buffer ahead of op_ready_reg/D for hold, 45.5 ps of setup
   ECO hold round 0: 0 endpoints within 4 ps, worst none ps
   ECO: 2 netlist edits, 2 cells added
   ECO: 4 nets touched, 24071 nets to route again

The edits route the whole tile again. The session's own figures after the
route were setup +1.2 ps and hold +5.6 ps (func), against -1.8 and -3.1
before. A first version that only slowed the two path cells by a threshold
reached +1.8 ps in func mode, short of what shift mode needs.

Views
-----

The views are written at four input slews as before, and a second session
at each corner and slew now measures the derate inside the tile on each
input (5db7503). The timing model leaves the SDC's derates out, and the top
derates no check arc of a macro, so the views were kinder than the netlist.
The measured difference goes into each input's setup and hold tables. At SS
and 0 ps it is 29 to 37 ps of setup on most inputs (op_index[109] 32.4 ps,
op_valid 6.1 ps) and 24 to 30 ps of hold. The abstract LEF is unchanged by
the timing step. Its obstructions start 11 nm nearer the edge than those of
the clock-tree stage's LEF, which is why the top is placed on the final
views.

Second sign-off
---------------

The full ``signoff run`` after the timing step ended in SIGNOFF PASS with 27
checks passed (runs/perm_tile_signoff_3.txt, figures in runs/signoff.csv)::

   PASS  crossings    7 of 7 items passed, 112 s
   PASS  slack        45 of 45 items passed
   SIGNOFF PASS perm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Tile of 5ad5a5e
     - Run 5, before the timing step
     - Run 5, after it
   * - Verdict
     - SIGNOFF PASS, 26 passed
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF PASS, 27 passed
   * - Setup, worst of every mode and corner
     - +1.7 ps
     - -1.8 ps
     - +3.4 ps
   * - Hold, worst of every mode and corner
     - +2.5 ps
     - -5.5 ps (shift, FF)
     - +3.7 ps
   * - Power, test=peak, TT
     - 10.8 mW
     - not read
     - 10.98 mW
   * - Cell area
     - not read
     - not read
     - 3,164.2 um2

The capture-pulse check passed on the RTL and on this tile's final netlist
(make own-capture-pulses, two core pulses and one ring pulse).
