Top run 4: tree and detailed route
==================================

The top was built from synthesis with the files of commit 579d793: the core
clock's gates and muxes held at the spine's centre, the spine's clock gates
fixed for the tree, and the tile views of the routed tile (written without
driving cells and without shift arcs on functional ports).

.. list-table::
   :header-rows: 1

   * - Stage (SS, func, flow)
     - Setup WNS
     - Failing endpoints
     - Hold
   * - After the tree and repair
     - -25.6 ps
     - 128 (tile op_index pins)
     - met against the 10 ps margin, 1,199 hold buffers
   * - After global route repair
     - -71.1 ps
     - 472
     - met against the 10 ps margin
   * - Global route overflow
     - 0
     -
     -

The detailed route took 2 h 3 min at 8 threads (peak 19.5 GB)::

   iteration    0       1      2      3    4   5   6
   violations   14,068  2,251  1,493  24   2   2   0

After the route the finishing stage did not start from the routed database.
The tile's views had been rewritten by the tile's ECO while the top routed,
and ORFS counts the macro Liberty among synthesis's inputs, so the top's
make began again from synthesis. It was stopped in placement. The routed
database (5_route.odb) was untouched, the later stages' files were given
newer times than the restarted ones, and only the finishing stages ran.
The top's synthesis netlist in build/perm_top is therefore the rerun's, made
with the final tile views; the routed top was synthesised with the tile views
of the tile's first finish. Both come from the same RTL and differ in the
buffering that ABC chose for the tile pins.

The finishing stage then stopped twice: the flow's drop analysis on M8 and M9,
which the platform leaves without resistance (PSM-0021, now set in
flow/top/pre_final_report.tcl), and the GDS merge, which had no GDS for the
perm_tile cells (ADDITIONAL_GDS now names the tile's GDS). The top's GDS was
written at 19:15.

.. image:: perm_top_routed.png
   :alt: Routed top
