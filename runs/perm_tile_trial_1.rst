Tile trial 1: port buffers held beside their pins
=================================================

Flat timing on top runs 11 and 12 fails hold in shift by 16.8 to 18.3 ps on
lane inputs such as op_index[109], which sign-off's view-based timing meets.
In tile run 5 the global placer had pulled the buffer that buffer_ports puts
on each port toward the buffer's loads: 73 of the 429 inputs had their
buffer more than 30 um from the pin, up to 114 um on the 82 um wide tile.
The wire from the pin to the buffer was then the top's driver's load, and
the tile's views counted it as well.

The trial changes one file, flow/tile/repair_place.tcl, on the branch
tile-port-buffers (dd29fa0): before the setup repair after placement, every
port buffer goes to the core site nearest its pin, the detailed placer
legalizes it there, and repair_design runs on the longer nets behind the
buffers. ``make tile-abstract`` then built the tile from an empty build
folder in a separate checkout of that branch, at the pinned thread counts (8
up to the clock tree, 10 for route and ECO), and ``signoff run
signoff/perm_tile.toml -j 6`` judged it there. The trial's results are not
the tile that the top of run 12 holds. The branch was taken into the main
line at 4f95b9f for the next runs; using it at the top rebuilds the tile's
views and with them the whole top.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile run 5 (b57525c)
     - Trial 1 (dd29fa0)
   * - Port buffers
     - 73 of 429 inputs with their buffer over 30 um from the pin, up to
       114 um
     - 730 buffers held; every data input's buffer within 7.1 um of its pin
       in the final tile (only the clock inputs' first cells lie further,
       as before)
   * - Global route, setup repair
     - -14.8 ps (u_clocking.u_root_gate.u_cell/ENA)
     - +0.2 ps
   * - Detailed route
     - 0 violations
     - 0 after 7 iterations (9,187, 1,534, 1,108, 80, 4, 4, 0), 62 min at
       10 threads
   * - ECO sessions (setup / hold in their own timing)
     - last session +1.2 / +5.6 ps
     - +3.3 / -6.0, -0.4 / -6.1, +5.8 / +7.0 ps; 2 scan outputs buffered,
       46 SLVT swaps, 1 hold buffer, 4 cells slowed
   * - Sign-off setup, every mode
     - +3.4 ps
     - +7.8 ps (func SS)
   * - Sign-off hold, every mode
     - +3.7 ps
     - +3.1 ps (shift FF)
   * - Sign-off verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 26 passed; failed: record only (wire length 146,970
       um against tile run 5's recorded 143,840 um, outside the 2% band);
       lock not applicable in that checkout

Every check of the design passes on the trial; the record check compares
the run's figures with those recorded for tile run 5, and the trial's wire
is 2.2% longer, since each moved buffer now drives the wire across the tile.
A run that takes the branch records its own figures with ``--record``. The
command's lines are in perm_tile_trial_1_signoff.txt.

What it does not yet show: the trial tile's views were not read by a top,
so flat timing and the hand-off's port comparison on it are still to be
run, with the top built again on its views.

Taken as tile run 6
-------------------

The trial's build folder was copied into this checkout's build folder
(build/perm_tile), since the tile's flow files of dd29fa0 and of the main
line are the same, and make finds it up to date. ``signoff run
signoff/perm_tile.toml -j 2 --record``, started at 30efcab (the commits
after dd29fa0 change the top's flow and documents only), gives SIGNOFF PASS with 27 checks
passed, lock included: setup +7.8 ps, hold +3.1 ps, power 10.996 mW at TT,
wire 146,966 um, cell area 3,141 um2. Its figures are now the tile's rows
of runs/signoff.csv, and its lines are in perm_tile_signoff_4.txt. Top run
13 is built on this tile's views.

.. image:: perm_tile_routed_6.png

The routed tile of run 6 (trial 1), drawn by scripts/layout_picture.tcl.
