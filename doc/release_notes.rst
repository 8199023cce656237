Darningo-PERM release 1.0
=========================

Darningo-PERM is the 128-lane vector permute unit of a baseband DSP, built in
ASAP7 for 1.0 GHz. Eight hardened tiles (``perm_tile``) hold the ingress and
egress switches, the operand and result registers and a route solver for one
group of 16 lanes each, and the top level (``perm_top``) holds the spine
between the two rows of tiles: the sixteen middle networks, the merge router,
the configuration ring's last node and the clock controllers. The block is
built at SLICE_WIDTH = 2.

Verdict
-------

Release 1.0 is **not signed off**. The tile is signed off and the top is
not, so these results are for integration trials only.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Level
     - Verdict of the sign-off command
     - Run
   * - perm_tile
     - SIGNOFF PASS, 27 passed; with ``--release``, SIGNOFF PASS, 28 passed
     - tile run 5, sign-off at b57525c, release run at cd97a72
   * - perm_top
     - SIGNOFF FAIL, 26 passed; failed: electrical (one slew pin) and clocks
       (a stale pending row only); open: slack
     - top run 11, flow files of 90550e3, sign-off at 3e88800

The top misses three items, each listed with its figure in signoff/pending:

- setup -15.9 ps at SS on 8 endpoints, beat paths from the merge router's
  address registers into the merge stage's input registers;
- hold -9.7 ps at FF on 3 endpoints, the op_valid and op_index inputs of
  u_tile0 and u_tile4;
- slew 0.341 ns at SS, against 0.32 ns, on the scan-enable pin of one clock
  gate.

No ``signoff run --release`` was made at the top, because it cannot pass with
items open.

Building the release
--------------------

Every result can be rebuilt by make from the committed files. The release
build itself was not made in one run: top run 11 was placed from an earlier
synthesis and floorplan, and one command of its routed clock stage was run
by hand with the make recipe's environment. You need the tools
that the README lists, the sign-off command among them. On a machine with 15
cores and 48 GB of memory the top alone takes about three and a half hours
from placement to GDS, and its sign-off about 40 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make tile-abstract``
     - the routed tile, build/perm_tile/results/asap7/perm_tile/base/6_final.odb,
       with its LEF and Liberty views at SS, TT and FF
   * - ``make top-final``
     - the routed top, build/perm_top/results/asap7/perm_top/base/6_final.odb
       and 6_final.gds
   * - ``make signoff``
     - both flows, ``signoff run`` at both levels, every own check, then the IR
       and hold reports
   * - ``make handoff``
     - the hand-off views below, in build/handoff, each read back once
   * - ``signoff run signoff/perm_tile.toml --release`` and the same for
       perm_top
     - the release bars, with nothing left open

The thread counts are pinned in the flow makefiles, because the placer, the
tree builder and the router give other results at another count.

Hand-off views
--------------

``make handoff`` writes these files for each level into
build/handoff/perm_tile and build/handoff/perm_top.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``<level>.gds``, ``<level>.lef``
     - layout and abstract
   * - ``<level>_{slow,typical,fast}.lib``
     - late timing view at SS, TT and FF, read with ``read_liberty -max``
   * - ``<level>_{slow,typical,fast}_early.lib``
     - early timing view, the same arcs with each output's earliest
       clock-to-output, read with ``read_liberty -min``
   * - ``<level>.v``, ``<level>_{slow,typical,fast}.spef``
     - netlist and parasitics at each corner
   * - ``<level>_{func,shift,capture}.sdc``
     - the constraints of each mode, resolved on the level
   * - ``<level>_scan_chains.txt``
     - every chain with its length, shift group and clock, ports, head and
       tail register and lockup latches
   * - ``<level>_readback.txt``, ``<level>_port_timing.txt``
     - what the read-back found, and the views' port timing against the
       level's own netlist

Figures
-------

The figures below are at SLICE_WIDTH = 2, at the SS, TT and FF corners,
and come from the sign-off command unless a make target is named. The README
gives the full table with the commit of each figure.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Target
     - Limit
     - Release 1.0
   * - Clock
     - 1.0 GHz
     - tile met (setup +3.4 ps, hold +3.7 ps); top setup -15.9 ps at SS,
       hold -9.7 ps at FF
   * - Partitioned latency and interval
     - at most 5 cycles, 1 cycle
     - 5 cycles, 1 cycle
   * - Full-width latency and interval
     - at most 18 cycles, 8 cycles
     - 17 cycles, 8 cycles
   * - Die area
     - tile at most 6,000 um2, top at most 70,900 um2
     - 5,939.3 um2 and 69,549 um2 (363.3 x 191.4 um)
   * - Power, test=peak, TT
     - recorded
     - 97.69 mW for the block, 10.98 mW a tile
   * - Static IR drop at 1.25 x peak
     - tile 0.6%, top 1.8%
     - both pass; top VDD 0.77%, VSS 0.70%
   * - SLVT share
     - at most 28% of cells
     - 14.79% of the block (make own-slvt)
   * - Routing, LVS, DRC
     - clean
     - pass at both levels; DRC drawn on 148 of 740 windows at the top and 36
       of 72 in the tile
   * - Flat timing across both levels
     - 0 ps
     - fails: setup -15.9 ps at SS, hold -11.9 ps at FF in func and -18.3 ps
       at SS in shift (make flat-timing)

Known limitations
-----------------

- The three top misses above.
- Flat timing is up to 18 ps worse in hold than sign-off's view-based timing
  on a few lane inputs. The tile's input buffers for op_index[109] and four
  neighbours sit 89 to 114 um from their pins, and the tile's Liberty views
  count that pin wire twice, so the views are about 15 ps optimistic for
  hold there. Time the block flat, or add that margin on those pins, until
  the tile is rebuilt with its port buffers at the pins.
- The hand-off's port comparison fails at the tile on the same five inputs
  (10.2 to 15.6 ps against a 10 ps tolerance). On run 10's top the latest
  clock-to-output of scan_out[16] to [18] was 10.2 to 10.7 ps later in the
  view than in the netlist at SS, which is pessimistic and was not traced.
  On run 11's top the same three ports read 10.2 to 10.6 ps at SS, and
  every other port of both levels agrees within the tolerance. Every view
  was read back without error (runs/handoff_1.rst).
- DRC is sampled, LVS traces metal to the cells' pins without device
  extraction, IR drop is static with ideal supplies, and power leaves out
  glitch power. The integration notes list these in full, in the section
  What was not run or checked.
- A control mutant of the tile (request_seen in the configuration crossing)
  survives. It loads a frame one core cycle earlier, which the interface
  allows.
- A full ``make signoff`` from a clean checkout was not run for this release.
