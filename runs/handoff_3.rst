Hand-off on top run 13 and tile run 6
=====================================

``make handoff HANDOFF_JOBS=2`` at d9b226c wrote both levels' views from the
final databases of top run 13 (flow files of b6153d3) and tile run 6
(dd29fa0): GDS, LEF, netlist, SPEF at SS, TT and FF, late and early Liberty
at each corner, the SDC of func, shift and capture, and the scan chain
description. Every view was read back (LEF and Liberty into OpenROAD, each
mode's SDC with the netlist and SPEF into OpenSTA at each corner), and every
read-back session passes, 14 of 14 at each level (the abstract, the
layout, and each mode at each corner with a mended session a mode).

The port comparison times each level's ports from its view pair and from its
netlist, with a tolerance of 1% of the port's clock period (10 ps at
core_clk). It passes at the tile at every corner, where run 12's tile (tile
run 5) failed on op_index[109] and its neighbours by up to 15.6 ps: with the
port buffers beside the pins, the views no longer count the pin wire twice.
At the top it fails at SS on the same three ports as in runs 11 and 12, so
make handoff ended with an error after writing every record.

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Worst difference, view minus netlist
     - Figures over the tolerance
     - Verdict
   * - perm_tile, SS
     - +2.3 ps (late, scan_in[0]); run 12: +15.6 ps
     - 0
     - PASS
   * - perm_tile, TT
     - +2.0 ps (late, scan_in[1])
     - 0
     - PASS
   * - perm_tile, FF
     - +1.9 ps (late, scan_in[1])
     - 0
     - PASS
   * - perm_top, SS
     - -11.4 ps (late, ring_out_data[4], within its 100 ps tolerance on
       ring_clk); over the tolerance: scan_out[16] to [18], latest
       clock-to-output 10.2 to 10.7 ps later in the view
     - 3
     - FAIL
   * - perm_top, TT
     - -7.1 ps (late, ring_out_data[4])
     - 0
     - PASS
   * - perm_top, FF
     - -4.9 ps (late, ring_out_data[5])
     - 0
     - PASS

At the top, every lane input agrees within 1.4 ps and every lane output
within 9.1 ps at SS. Every output's latest clock-to-output is 8 to 9 ps
later in the view than in the netlist at SS, a common offset whose cause was
not traced, and scan_out[16] to [18] are the three where it passes 10 ps.
The late view is pessimistic there for setup, and the early view is
optimistic for hold by about as much (+9.2 ps on scan_out[19]'s earliest,
within the tolerance).

The IR and hold reports (``make -f flow/checks.mk ir-hold-reports
CHECKS_THREADS=2``, on the same databases) ended with ``ir_hold_reports:
PASS 8 drop runs and 8 hold reports``. Their summary and reports are in
build/handoff/reports.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop at SS / FF, func (1.25 x peak)
     - Drop at SS / FF, shift
     - Worst hold, func, SS / FF
     - Worst hold, shift, SS / FF
   * - perm_tile
     - 0.457% / 0.495%
     - 0.054% / 0.051%
     - +28.6 / +6.3 ps
     - +25.6 / +3.1 ps
   * - perm_top
     - 0.804% / 0.828%
     - 0.403% / 0.435%
     - +9.1 / +2.0 ps (run 12: +5.4 / +2.6 ps)
     - +66.1 / +26.7 ps (run 12: +5.4 / +6.3 ps)
