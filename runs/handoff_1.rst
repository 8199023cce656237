Hand-off on top run 11 and tile run 5
=====================================

``make handoff HANDOFF_JOBS=3`` at 889e42c wrote both levels' views from the
final databases of top run 11 (90550e3) and tile run 5 (b57525c): GDS, LEF,
netlist, SPEF at SS, TT and FF, late and early Liberty at each corner, the SDC
of func, shift and capture, and the scan chain description. Every view was
read back (LEF and Liberty into OpenROAD, each mode's SDC with the netlist and
SPEF into OpenSTA at each corner) and every session passed at both levels.

The port comparison times each level's ports from its view pair and from its
netlist, with a tolerance of 1% of the port's clock period (10 ps at
core_clk). It failed at both levels, so make handoff ended with an error after
writing every record.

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
     - -11.4 ps (late, ring_out_data[2])
     - 3
     - FAIL
   * - perm_top, TT
     - -7.1 ps (late, ring_out_data[2])
     - 0
     - PASS
   * - perm_top, FF
     - -4.7 ps (late, ring_out_data[2])
     - 0
     - PASS

At the tile, op_index[109], [110], [97], [98] and [77] are 10.2 to 15.6 ps
apart. The tile's input buffers for these pins were placed 89 to 114 um from
the pins, and the view counts that pin wire twice, once inside its setup and
hold tables and once as a lumped pin load. Every other tile port agrees
within a few ps. At the top, the latest clock-to-output of scan_out[16] to
[18] is 10.2 to 10.6 ps later in the view than in the netlist at SS, which
is pessimistic and was not traced. The worst top figure, ring_out_data[2],
is within its 100 ps tolerance on ring_clk. Every lane output agrees within 9.3 ps at
every corner, and every input within 5.4 ps.

The IR and hold reports (make ir-hold-reports) ran on the same databases.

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
     - +4.4 / -9.7 ps
     - +65.8 / +26.2 ps

The target ended with ``ir_hold_reports: PASS 8 drop runs and 8 hold
reports``. Its summary and reports are in build/handoff/reports.
