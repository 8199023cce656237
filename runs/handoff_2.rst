Hand-off on top run 12 and tile run 5
=====================================

``make handoff HANDOFF_JOBS=2`` at a944031 wrote both levels' views from the
final databases of top run 12 (f838432) and tile run 5 (b57525c): GDS, LEF,
netlist, SPEF at SS, TT and FF, late and early Liberty at each corner, the SDC
of func, shift and capture, and the scan chain description. Every view was
read back (LEF and Liberty into OpenROAD, each mode's SDC with the netlist and
SPEF into OpenSTA at each corner): 14 of 14 sessions pass at each level.

The port comparison times each level's ports from its view pair and from its
netlist, with a tolerance of 1% of the port's clock period (10 ps at
core_clk). It failed at the tile and at the top's SS corner, so make handoff
ended with an error after writing every record. The figures are those of
run 11 (handoff_1.rst): the tile is unchanged, and the closing stage changed
no path that sets a port figure at the top.

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Worst difference, view minus netlist
     - Figures over the tolerance
     - Verdict
   * - perm_tile, SS
     - +15.6 ps (early, op_index[109])
     - 7
     - FAIL
   * - perm_tile, TT
     - +14.3 ps (early, op_index[109])
     - 3
     - FAIL
   * - perm_tile, FF
     - -12.4 ps (late, op_index[109])
     - 3
     - FAIL
   * - perm_top, SS
     - -11.4 ps (late, ring_out_data[2], within its 100 ps tolerance on
       ring_clk); over the tolerance: scan_out[16] to [18], latest
       clock-to-output 10.2 to 10.6 ps later in the view
     - 3
     - FAIL
   * - perm_top, TT
     - -7.1 ps (late, ring_out_data[2])
     - 0
     - PASS
   * - perm_top, FF
     - -5.9 ps (late, scan_in[5])
     - 0
     - PASS

At the top, every lane input agrees within 2.0 ps and every lane output
within 9.3 ps at SS.

The IR and hold reports (``make -f flow/checks.mk ir-hold-reports
CHECKS_THREADS=2``) ran on the same databases and ended with
``ir_hold_reports: PASS 8 drop runs and 8 hold reports``. Its summary and
reports are in build/handoff/reports.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop at SS / FF, func (1.25 x peak)
     - Drop at SS / FF, shift
     - Worst hold, func, SS / FF
     - Worst hold, shift, SS / FF
   * - perm_tile
     - 0.464% / 0.500%
     - 0.055% / 0.054%
     - +26.4 / +5.8 ps
     - +26.4 / +3.7 ps
   * - perm_top
     - 0.811% / 0.835%
     - 0.457% / 0.499%
     - +5.4 / +2.6 ps (run 11: +4.4 / -9.7 ps)
     - +5.4 / +6.3 ps (run 11: +65.8 / +26.2 ps)
