Tile run 4: detailed route, ECO and first sign-off
==================================================

The tile of perm_tile_cts_2.rst was routed at 8 threads. The router needed
eight iterations, 1 h 26 min in all, most of it in the first three::

   iteration   violations   time
   0           8,638        15:53
   1           1,335        25:12
   2             970        20:27
   3              77        12:28
   4 to 7      2, 1, 1, 0    12:18

With the flow's own extraction the routed tile met setup by 63.9 ps against
the 520 ps lane budget, 64 ps better than at global route.

.. image:: perm_tile_routed.png
   :alt: Routed tile

First sign-off run
------------------

The first full run (stopped after its layout and timing groups, to repair
what they found) failed four checks:

- routing: 7,755 Min_Area violations on M2 and 980 on M3 to M5, and
  2,702 Corner_Spacing. The ECO had extracted parasitics in the session that
  wrote 5_route.odb, and extraction drops the router's min-area patches. The
  ECO now finds its swaps in one session and makes them on a fresh copy of the
  routed database in another (flow/tile/eco_apply.tcl).
- slack: setup -22.0 ps at SS in func and capture, op_index[93] to
  head_match_reg/D, 2 of 7,200 endpoints. Sign-off reads this path 86 ps
  slower than the flow's extraction, partly through a shift hold buffer on
  the lane input. The ECO swaps the path's cells to SLVT until the flow sees
  90 ps of slack: 54 swaps took it from 63.9 to 81.4 ps.
- electrical: scan_out[0] and scan_out[1] have no port buffer, because the
  stitch hands each scan output to its chain's last flop.
- lvs: three short M2 segments (3 nm, with no extension at one end) are
  narrower in the GDS than in the database, at 46.734 19.017, 56.994 40.383
  and 74.676 55.737 um.

It passed lock, design, size, structure, placement, equiv, grid, crossings,
coverage, parasitics, corners, bench, constrained, clocks, exceptions, sdc,
rtl, power and ir. Hold met in every mode at both corners.

An ECO that also buffered the scan outputs was tried. Its detailed route
stopped with DRT-1231 (res_data[47]_reg/SE without an access point, far from
any change). With that cell's nets and the new buffers' neighbours routed
again, the router had 706 violations after its first iteration and 10 after
its fifth, held at 10 in the sixth, and was stopped after about an hour. The ECO now only swaps cells, which needs no routing, and the scan
output buffers belong in the stitch of the next placement.

Sign-off of the final tile
--------------------------

The full run on the ECO's database (commit fa90a90, kept in
perm_tile_signoff_1.txt) ended SIGNOFF FAIL with 24 checks passed. Routing,
LVS and DRC (0 violations of 258 rules) now pass. Two checks fail:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First run
     - Final run
   * - Setup WNS at SS
     - -22.0 ps (op_index[93])
     - -21.5 ps (op_index[56])
   * - Hold WNS
     - met
     - -6.6 ps at FF (ctl_launch to entry_valid[0]_reg)
   * - Routing violations
     - 10,681 (patches dropped)
     - 0
   * - Static IR drop
     - not read
     - 0.455% (limit 0.6%)
   * - Power, test=peak at TT
     - not read
     - 10.8 mW
   * - Mutants caught
     - not run
     - 27 of 30, control 18 of 20

The swaps moved the flow's worst lane path, but sign-off's worst lane path is
a different bit and barely moved, while the faster cells cost hold on the
short ctl_launch path. Both misses and the scan output buffers stand in
signoff/pending.
