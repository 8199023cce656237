Clean make signoff 1: both levels from an empty build folder
============================================================

Commit bc39ddc was cloned into a fresh checkout, its build/ linked to an
empty folder, and ``make signoff`` was run once with its defaults: the tile
at 8 threads to the clock tree and 10 after, the top at 14, the tile's
sign-off at 2 cores beside the top's flow and the top's at 8 beside the own
checks. No step inside it was run by hand. It ended with exit 0 after 7 h 12 min. The tile,
with its views, took 2 h 35 min, the top's flow 3 h 11 min, and the
streams after the top's flow 1 h 26 min.

Reproduction
------------

Both levels came out bit-identical to the databases signed off before. For
the tile, 5_1_grt.odb, 5_3_fillcell.odb, 6_final.odb, 6_final.v, the DEF,
the LEF and the Liberty views at SS and FF have the same checksums as tile
run 6's, and the ECO sessions wrote the same edits. For the top, 3_place.odb,
4_cts.odb, 5_2_route.odb, 5_3_fillcell.odb, 5_route.odb, 6_final.odb,
6_final.v and the DEF match top run 13's, and the clock and hold stage
printed the same lines. The GDS and SPEF differ only in their dates. Every
figure of tile run 6 and top run 13 therefore stands, now from one make
signoff, and the record check of the sign-off command, which compares the
figures with runs/signoff.csv, passes at both levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile sign-off
     - SIGNOFF PASS, 28 passed (setup +7.8 ps, hold +3.1 ps in shift at FF,
       11.00 mW, IR 0.457%)
   * - Top sign-off
     - SIGNOFF PASS, 30 passed (setup +5.4 ps at SS, hold +2.0 ps at FF,
       97.33 mW, IR 0.764%, wire 373,263 um)
   * - Own checks
     - own checks 8 of 8: idle power 3.1% of peak, shift-mode drop 0.429%
       together, SLVT share 14.89% of the block, floorplan 25 of 25,
       four-state, capture pulses on the RTL and both final netlists, the
       W = 8 mutant tests; the clock-path slew check does not apply, since
       no SDC limits clock-path slew
   * - shift-ports, scan-shift-final
     - shift-ports passes at both levels; scan-shift-final passes (tile 2 of
       2, top 20 of 20 chains)
   * - Flat timing
     - PASS in every mode and corner: setup +8.5 ps (capture, SS), hold +2.0
       ps (capture, FF)
   * - IR and hold reports
     - PASS, 8 drop runs and 8 hold reports, each drop equal to top run
       13's: func 0.457% tile and 0.804% top at SS, 0.495% and 0.828% at
       FF; shift 0.054% and 0.403% at SS, 0.051% and 0.435% at FF
   * - ``--release`` on the same results
     - tile SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 30 passed
   * - ``make handoff`` on the same results
     - 14 of 14 read-back sessions at each level; port comparison PASS at
       every corner (tile worst 2.3 ps, top 5.3 ps at SS, 5.8 at TT, 6.2 at
       FF)

``make handoff`` ran at 7104d67 in a second fresh clone whose build/ was
linked to the same folder, while make signoff's own checks were still
running, because the top view script of the hand-off changed after bc39ddc
(runs/handoff_4.rst). Make took the kept databases as they were and wrote
only the hand-off. The ``--release`` runs used the first clone, with their
own output folders.

The summary that ``make signoff`` printed at its end:

.. code-block:: text

   stream tile_signoff: done
   stream top_flow: done
   stream own_checks: done
   stream top_signoff: done
   own checks: 8 passed, failed: none
   stream own_checks: done
   SIGNOFF PASS perm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   stream tile_signoff: done
   stream top_flow: done
   SIGNOFF PASS perm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat: setup margin 8.5 ps (capture/slow)
   flat: hold margin  2.0 ps (capture/fast)
   flat: PASS
   ir_hold_reports: PASS 8 drop runs and 8 hold reports
   stream top_signoff: done

Dates by content
----------------

make gives each file of a checkout back the date of its content
(scripts/input_dates.py), so that a build folder kept under a new checkout
keeps its stages. On a scratch build folder, ``make tile-synth`` in a fresh
clone synthesized the tile in 37 s. A second fresh clone on the same folder
found synthesis up to date (0.7 s), and a third, with the manifest moved
away, synthesized it again (34 s).

What was not run or checked
---------------------------

- The new-user comparison of every README figure against this run rests on
  the bit-identical databases: the sign-off figures were read from this
  run's reports, and the own checks' printed figures from its logs
  (build/signoff_logs), as listed above. make report-tile-nets, make
  report-clock-insertion and make pin-map are not part of make signoff and
  were not run on this build; their figures are top run 13's.
- The checks that the sign-off command lists as not applicable (frozen,
  antenna, rebuilt, faults at the top; also macros and levels at the tile)
  did not run. DRC is sampled and LVS traces metal to the cells' pins, as
  the integration notes list.
