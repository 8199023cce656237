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

Release 1.0 is declared on one ``make signoff`` from a clean checkout, a
fresh clone of bc39ddc with an empty build folder, which built both levels,
ran the sign-off command at both (SIGNOFF PASS) and every own script,
each passing, and ended with exit 0 (runs/make_signoff_1.rst). Its databases are bit-identical to those of tile
run 6 and top run 13, so the figures below are theirs. ``make handoff`` on
its results (at 7104d67) writes and reads back every view and passes the
port comparison at both levels and every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Level
     - Verdict of the sign-off command
     - Run
   * - perm_tile
     - SIGNOFF PASS, 28 passed; with ``--release``, SIGNOFF PASS, 28 passed
     - the clean ``make signoff`` at bc39ddc, whose tile is bit-identical to
       tile run 6 (flow files of dd29fa0)
   * - perm_top
     - SIGNOFF PASS, 30 passed; with ``--release``, SIGNOFF PASS, 30
       passed
     - the clean ``make signoff`` at bc39ddc, whose top is bit-identical to
       top run 13 (flow files of b6153d3)

Flat timing, inside the same ``make signoff``, passes in every mode and
corner: setup +8.5 ps at SS, hold +2.0 ps at FF.

Building the release
--------------------

Every result is built by make from the committed files. You need the tools
that the README lists, the sign-off command among them. Link build/ to a
folder outside the checkout, then run ``make signoff``: on a machine with 15
cores and 48 GB of memory the clean run took 7 h 12 min, of which the tile
took 2 h 35 min and the top 3 h 11 min. Run ``make handoff`` after it.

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
     - both flows, ``signoff run`` at both levels, every own check, flat
       timing, and the IR and hold reports, in streams side by side, each
       logging to build/signoff_logs
   * - ``make handoff``
     - the hand-off views below, in build/handoff, each read back once
   * - ``signoff run signoff/perm_tile.toml --release`` and the same for
       perm_top
     - the sign-off command's release checks, which fail on any open item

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
     - met at both levels: tile setup +7.8 ps, hold +3.1 ps; top setup
       +5.4 ps at SS, hold +2.0 ps at FF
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
     - 97.33 mW for the block, 11.00 mW a tile
   * - Static IR drop at 1.25 x peak
     - tile 0.6%, top 1.8%
     - both pass; tile VDD 0.42%, VSS 0.46%; top VDD 0.76%, VSS 0.71%
   * - SLVT share
     - at most 28% of cells
     - 14.89% of the block (make own-slvt)
   * - Routing, LVS, DRC
     - clean
     - pass at both levels; DRC drawn on 148 of 740 windows at the top and 36
       of 72 in the tile
   * - Flat timing across both levels
     - 0 ps
     - met in every mode and corner: setup +8.5 ps, hold +2.0 ps (make
       flat-timing)

Known limitations
-----------------

- Flat timing leaves out, in shift mode, the paths into and out of the
  tiles' functional pins, as the tiles' views do. make shift-ports proves
  them false while scan_en is high (each ends at a scan flop's D pin or a
  clock gate's enable held by scan_en). Timed anyway, through the SDFH
  cell's one D hold arc without a condition on SE, they read -5.9 ps of
  hold at FF on run 13's lane inputs into u_tile3 and u_tile7.
- The top's view lumps each output net's capacitance at its driver:
  scan_out[15], on a 20.6 fF net, reads up to 6.2 ps earlier in the view
  than in the netlist (within the 10 ps tolerance). The tile's views are
  written with the tile flow's 3 fF on each output; on beat_out_data[29],
  measured alone, their table gives the netlist's delay at 0 and 3 fF
  within 0.2 ps, and the tile's comparison agrees within 0.4 ps on every
  output.
- The margins are thin: top setup +5.4 ps at SS (op_index[833] into
  u_tile7), top hold +2.0 ps at FF, tile hold +3.1 ps in shift at FF.
- DRC is sampled, LVS traces metal to the cells' pins without device
  extraction, IR drop is static with ideal supplies, and power leaves out
  glitch power. The integration notes list these in full, in the section
  What was not run or checked.
- A control mutant of the tile (request_seen in the configuration crossing)
  survives. It loads a frame one core cycle earlier, which the interface
  allows.
