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

Release 1.0 is **not released**. Both levels pass the sign-off command,
but flat timing across the levels fails on hold at a few lane inputs, and
the results were not made by one ``make signoff`` from a clean checkout, so
these results are for integration trials only.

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
     - SIGNOFF PASS, 29 passed; with ``--release``, SIGNOFF PASS, 30 passed
     - top run 12: run 11's routed top (flow files of 90550e3) through the
       closing stage of f838432; sign-off at f838432 with run 11's pending
       rows removed, release run at a944031

Flat timing (make flat-timing on run 12) meets setup in every mode but
fails hold by 1.0 ps at FF in func and by 16.8 ps at SS in shift, on lane
inputs whose tile port buffers sit far from their pins (see the known
limitations). The row stands in signoff/pending.

Building the release
--------------------

Every result can be rebuilt by make from the committed files. The release
build itself was not made in one run: top run 12 is run 11's routed top,
which was placed from an earlier synthesis and floorplan, and one command of
run 11's routed clock stage was run by hand with the make recipe's
environment. You need the tools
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
     - met at both levels: tile setup +3.4 ps, hold +3.7 ps; top setup
       +1.1 ps at SS, hold +2.6 ps at FF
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
     - setup met (+4.9 ps at SS); hold fails, -1.0 ps at FF in func and
       -16.8 ps at SS in shift (make flat-timing)

Known limitations
-----------------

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
  On runs 11 and 12 the same three ports read 10.2 to 10.6 ps at SS, and
  every other port of both levels agrees within the tolerance. Every view
  was read back without error (runs/handoff_1.rst, runs/handoff_2.rst).
- The top's setup margin after its closing stage is thin (+1.1 ps at SS on
  op_valid[4] into u_tile4), as is its hold margin at the lane inputs (+2.6
  ps at FF).
- DRC is sampled, LVS traces metal to the cells' pins without device
  extraction, IR drop is static with ideal supplies, and power leaves out
  glitch power. The integration notes list these in full, in the section
  What was not run or checked.
- A control mutant of the tile (request_seen in the configuration crossing)
  survives. It loads a frame one core cycle earlier, which the interface
  allows.
- A full ``make signoff`` from a clean checkout was not run for this release.
