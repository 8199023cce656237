Top run 13: the whole top again, on tile run 6
==============================================

Run 12 (perm_top_route_8.rst) passed sign-off on tile run 5's views, but
flat timing failed hold in shift (-16.8 ps at SS, op_index[893] into
u_tile7) and in func (-1.0 ps at FF). The tile-net report read up to 0.657 ns
of slew on three scan_out nets, and 0.296 ns, above 90% of the 0.32 ns
limit, on a ring net between tiles. Run 13 builds the
top from an empty build folder by make (``make top-place``, then ``make
top-final``, 14 threads, flow files of b6153d3) on tile run 6, the tile whose
port buffers sit beside their pins (DR-33, perm_tile_trial_1.rst). The tile's
database was copied from the trial's own build folder, where make had built
it from empty with the tile flow files that the main line still has. No
stage was run by hand.

Changes in the flow
-------------------

- Tile run 6 and its views (dd29fa0, taken into the main line at 4f95b9f,
  DR-33).
- flow/top/long_net_repeaters.tcl, sourced by pre_grt.tcl before the first
  global route (7cc6a51, b6153d3, DR-34). Every net with one driving cell and
  one load, an output port or a tile input pin, whose load lies more than
  130 um from the driver is split into equal segments with a BUFx4 at each
  joint. In run 13: 42 repeaters on 37 nets (10 scan_out port nets, 27 ring
  nets between the south row's tiles).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12 (run 11's stages, then f838432)
     - Run 13 (b6153d3)
   * - Placement, setup after repair (ideal clocks)
     - met
     - +0.8 ps
   * - Global route: overflow; repair
     - 0; 708 buffers on 317 nets, 2,799 hold buffers, hold -43.9 ps
       (TNS -5,052 ps)
     - 0; 775 buffers on 338 nets, 990 hold buffers, hold -31.4 ps (TNS
       -1,305 ps)
   * - Detailed route
     - 0 after 7 iterations, 48 min
     - 0 after 7 iterations (14,256, 2,469, 1,724, 41, 4, 4, 0), 30 min
   * - Clock and hold stage on the routed top
     - 110 cells, full route 46 min
     - u_tile3 and u_tile7 one padding cell earlier (-26.8 ps at SS), 72
       cells slowed, 48 hold buffers; full route, 0 after 7 iterations
   * - Closing stage
     - 153 swaps, 13 clock buffers, 6 scan-input buffers, 1 slew buffer,
       hold chains on 10 tile pins; full route 41 min
     - 102 swaps to SLVT and 1 slew swap, 1 merge register clock delayed,
       hold buffers on 9 tile pins of u_tile3 and u_tile7, no slew buffer;
       full route, 0 after 7 iterations
   * - Cell area (sign-off)
     - 4,442 um2
     - 4,351 um2
   * - Wall time, synthesis to GDS
     - about 4.5 h, not in one run
     - 2 h 36 min (14:32 to 17:08)

The hold repair at global route needed a third of run 12's buffers: with the
port buffers at the tile pins, the views no longer add the pin wire to each
lane input's hold arc.

Sign-off
--------

The first sign-off run (``-j 6 --record``, perm_top_signoff_10_first.txt)
failed one check, crossings: the placement-ordered scan stitch had put
u_spine_config.u_crossing.held_data[0]_reg last on chain 19, where run 12
had held_data[1]_reg, and the [[crossing]] entry for the chain tails named
the latter. The entry now names every held_data register (1f51c41); a
``--only crossings`` run on a copy of the configuration passed first
(``PASS  crossings    9 of 9 items passed``). Every
other check passed. ``signoff run signoff/perm_top.toml -j 8 --record`` then
gave (perm_top_signoff_10.txt)::

   SIGNOFF PASS perm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run 12 (f838432)
     - Run 13 (b6153d3, signed off at 1f51c41)
   * - Setup, func and capture, SS
     - +1.1 ps (op_valid[4] into u_tile4)
     - +5.4 ps (op_index[833] into u_tile7); beat paths +8.8 ps
   * - Hold, func and capture
     - +2.6 ps at FF
     - +2.0 ps at FF (router_middle_settings[243]_reg into the router's
       inverse table), +7.7 ps at TT, +9.1 ps at SS
   * - Hold, shift
     - +6.3 ps at FF
     - +26.7 ps at FF, +41.4 ps at TT, +66.1 ps at SS
   * - Slew, worst pin at SS
     - 0.264 ns
     - 0.294 ns (_33000_/C1)
   * - Power, test=peak, TT
     - 97.69 mW
     - 97.33 mW
   * - Static IR drop
     - VDD 0.77%, VSS 0.70%
     - VDD 0.76%, VSS 0.71%
   * - Wire
     - 373,760 um
     - 373,263 um

``signoff run signoff/perm_top.toml --release -j 6`` at d9b226c on the same
results gives SIGNOFF PASS with 30 checks passed, its figures equal to those
recorded (perm_top_release_2.txt); the tile's release run at the same commit
gives SIGNOFF PASS with 28 (perm_tile_release_2.txt).

Flat timing
-----------

``make flat-timing`` on the first sign-off run's SPEF (f1fcbba's parent,
the script as in run 12) passed func and capture at every corner (setup
+8.5 ps, hold +2.0 ps at FF; run 12: -1.0 ps) and shift at SS and TT, and
failed shift at FF by 5.9 ps (TNS -169.4 ps), on lane inputs into the
operand buffers of u_tile3 and u_tile7 (op_index[408] into
u_operand_buffer.entry_index[0][72]_reg/D). These are paths from a tile's
functional input to a scan flop's D pin in shift mode, where scan_en holds
every scan flop on SI. The tile's views carry them as false, and make
shift-ports proves them on both final databases (run 13: every path from a
functional port in shift ends at a scan flop's D or a clock gate's enable
whose SE or test pin is on scan_en). The flat session timed them through
the SDFH cell's one D hold arc that has no condition on SE. Since f1fcbba the
flat session sets the views' false paths at the tile pins in shift mode and
nowhere else (3,384 tile functional inputs and 2,440 outputs, 4 shift
clocks), which leaves 2,331 top endpoints without a constrained path in
shift, as in the view-based timing. On the second sign-off run's SPEF
::

   mode     corner   setup_wns  hold_wns  cross_setup  cross_hold  verdict
   func     slow          8.5       7.9          8.5         7.9  PASS
   func     typical     153.7       7.7        153.7         9.6  PASS
   func     fast        226.4       2.0        226.4         5.3  PASS
   shift    slow        916.5       9.1       5381.6       125.8  PASS
   shift    typical     941.5       7.7       5533.9        82.9  PASS
   shift    fast        957.2       2.0       5622.2        54.6  PASS
   capture  slow          8.5       7.9          8.5         7.9  PASS
   capture  typical     153.7       7.7        153.7         9.6  PASS
   capture  fast        226.4       2.0        226.4         5.3  PASS
   flat: PASS

Run 12's shift failures were the same class of path (op_index[893] into
u_tile7's operand buffer), so their cause was this difference between the
views and the flat session, not only the pin wire of DR-33. The func and
capture lane-input paths, which are real, moved from -1.0 ps to +5.3 ps at
the boundary with the tile's port buffers at their pins.

Tile nets and ports
-------------------

``make report-tile-nets`` on run 13: 2,456 nets at tile output pins, none
above 90% of the limit at SS; the worst is u_tile1's ctl_index_valid at
0.220 ns (68.8%). The ring nets that run 12 read at up to 0.296 ns now read
at most 0.130 ns (u_tile3's ring_out_frame into u_tile7). A session of
OpenSTA on sign-off's SS SPEF with the func SDC reads the slew at every
output port: worst 0.144 ns at scan_out[15] (run 12: 0.657 ns).

Clock insertion (make report-clock-insertion) at SS: register groups' means
629.9 to 675.4 ps, tiles 654.8 to 687.8 ps with the view's 367.4 ps; at FF
360.5 to 401.5 ps and 377.5 to 409.5 ps. u_tile3 and u_tile7 stay the
latest tiles (pins at 318.8 and 320.4 ps at SS) after the clock stage moved
them one padding cell earlier, as far as their setup allowed.

Own checks
----------

The own checks of ``make signoff`` ran on run 13's databases with the flow
files of b6153d3 and tile run 6.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - make own-checks
     - 8 of 8 pass
   * - Idle power
     - 3.06 mW, 3.1% of the 97.33 mW peak
   * - Shift-mode drop
     - tile 0.047%, top 0.382% at 24.8 mW, 0.429% together
   * - SLVT share
     - tile 15.81%, top 9.90%, block 14.89%
   * - Floorplan check
     - 25 of 25
   * - Four-state, capture pulses, W = 8 mutant tests
     - pass (capture pulses on the RTL and both final netlists)
   * - Clock-path slew
     - does not apply, since no SDC of either level limits clock-path slew
   * - make shift-ports
     - ``RESULT: PASS`` at both levels
   * - make scan-shift-final
     - tile 2 of 2 and top 20 of 20 chains intact
   * - make ir-hold-reports, func drop at 1.25 x peak
     - tile 0.457% and top 0.804% at SS, 0.495% and 0.828% at FF
   * - make ir-hold-reports, shift drop
     - tile 0.054% and top 0.403% at SS, 0.051% and 0.435% at FF
   * - make ir-hold-reports, worst top hold
     - func +9.1 ps (SS) and +2.0 ps (FF), shift +66.1 and +26.7 ps

.. image:: perm_top_routed.png

The routed top of run 13, drawn by scripts/layout_picture.tcl.
