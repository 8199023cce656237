Top run 5: rebuilt with the final tile views
============================================

The first routed top (run 4) failed sign-off on its tile LEF, which had been
written again after the top was built, on 354 slew misses at SS, on three
unbuffered spine scan outputs, and on scan-port budgets that the flow never
timed. Run 5 rebuilt the top from synthesis with the files of commit 233569c
and the tile of fa90a90 (views written after the tile's ECO), at 12 threads:

- the stitch ends each spine chain on a buffer whose output net is kept from
  repair, because repair had removed the port buffers that the flow puts on
  the outputs before the stitch;
- the flow SDC gives the scan ports the same 100 ps core_clk budget as the
  func and capture sign-off modes, so that repair sees those paths;
- SLEW_MARGIN and CAP_MARGIN are 20;
- ABC maps for 800 ps instead of 900 ps, since run 4 read -110 ps at global
  route before repair.

The first try stopped in the tree's hold repair, at the spine's last chain::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_spine_config.u_crossing.u_acknowledge_sync.second_stage/QN'.

The new scan output buffer was marked don't-touch there, which leaves the
flop's own net without a load that repair may move. The mark went onto the
port's net instead, and placement ran again.

.. list-table::
   :header-rows: 1

   * - Stage (SS, func, flow)
     - Run 4 (579d793)
     - Run 5 (233569c)
   * - Setup after the tree, before and after repair
     - -158.6 ps, then -25.6 ps
     - -117.2 ps, then -2.9 ps
   * - Hold buffers after the tree
     - 1,199
     - 1,135
   * - Setup at global route, before and after repair
     - -109.9 ps, then -71.1 ps (472 endpoints)
     - -120.1 ps, then -49.6 ps (287 endpoints)
   * - Hold buffers at global route
     - 1,153
     - 454
   * - Slew repairs at global route
     - 99 slew, 4 capacitance
     - 104 slew, 4 capacitance
   * - Global route overflow
     - 0
     - 0
   * - Detailed route
     - 2 h 3 min at 8 threads, 0 violations after 7 iterations
     - 2 h 1 min at 12 threads, 0 violations after 8 iterations

Violations by router iteration in run 5::

   13,625  2,288  1,529  33  4  2  2  0

The scan stitch of run 5 made the spine chains 16 to 19 with 1,158, 1,144,
577 and 576 flops and one lockup latch (chain 19). The design area at detailed
route was 51,657 um2, 75% of the rows outside the tiles' halos.

The routed top was written to GDS at 23:31 and its full sign-off run started
at once; its result is in perm_top_signoff_2.txt.

.. image:: perm_top_routed.png
   :alt: Routed top, run 5
