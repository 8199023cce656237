Darningo-PERM integration notes
===============================

Darningo-PERM sits between the DSP's register-file slices, which abut its
north and south edges lane for lane, and the configuration ring, which enters
and leaves on the west edge. These notes give what you must supply and the
order in which you bring the block up. The port behaviour is in the
Darningo-PERM interface guide and the design in the Darningo-PERM
specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - Clock
     - Frequency
     - Entry
     - Notes
   * - core_clk
     - 1.0 GHz
     - North edge, in the channel between tiles 1 and 2
     - Must run whenever the block or its ring is in use, because every ring
       frame is loaded on core_clk
   * - ring_clk
     - 100 MHz
     - West edge
     - Asynchronous to core_clk. Runs in idle too.
   * - scan_clk
     - 400 MHz
     - West edge
     - Shift mode only. Hold it low in func mode.

The three clocks need no phase relation. core_clk and ring_clk must also run
in capture mode, since the clock controllers count on them.

Register-file slices
--------------------

The lane ports are timed from the mean arrival of core_clk at the tiles' port
registers, not from the core_clk pin. The operand inputs have a budget of
450 ps and the result and op_ready outputs 500 ps, both counted from that
arrival. You must therefore clock the register-file slices with the same
insertion delay, so that their launching and capturing registers see the same
edge as the block's port registers. The port registers lie within 50 ps of
the mean arrival at every corner.

The table below gives the insertion delay of core_clk on the routed top of
run 13 (make report-clock-insertion on sign-off's extraction, midway between
early and late). The tiles' port registers are
reached at their core_clk pin arrival plus the insertion of the tile's timing
view (367.4 ps at SS, 215.5 ps at FF, tile run 6).

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - The top's own port registers
     - 660.8 ps
     - 384.0 ps
   * - The spine's 27 register groups, means
     - 629.9 to 675.4 ps
     - 360.5 to 401.5 ps
   * - The tiles' registers
     - 654.8 to 687.8 ps
     - 377.5 to 409.5 ps

In this run the tiles' registers spread by 33 ps at SS. Those of u_tile3 and
u_tile7 arrive about 26 ps after the top's own port registers, and those of
u_tile1 and u_tile5 about 5 ps before them. The insertion of ring_clk and of
the shift clocks was not measured.

Resets
------

Both resets are asynchronous and active low. The block synchronizes each one
itself.

1. Start core_clk and ring_clk, and hold core_rst_n and ring_rst_n low.
2. Keep ring_rst_n low for at least 4 ring_clk cycles, and core_rst_n low for
   at least 8 core_clk cycles and until at least 6 ring_clk cycles after
   ring_rst_n fell. The ring side of each crossing is unknown at power-up
   until ring reset reaches it, and the core side must not sample it before
   then. You can release them in either order after that.
3. Wait for op_ready. It rises within 8 core_clk cycles after core_rst_n
   rises, and the block is then in partitioned mode with no routes.
4. Send the first ring frame no earlier than the eighth ring_clk edge after
   ring_rst_n rises.

You can reset either domain alone at any time. After a core reset alone, write
MODE with the mode that you want, and write the prefetch vectors again before
you start a prefetch. After a ring reset alone, send again any frame
that was on the ring when the reset fell, because a frame in progress is lost.
Do not send frames during a core reset, because only the first frame to each
node is kept until the reset ends.

Ring programming
----------------

Every frame is a header byte (node in ``[7:4]``, register in ``[3:0]``) sent
with ring_in_frame high, followed by its data bytes.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Write
     - Bytes
     - Notes
   * - MODE, full-width
     - ``0x80 0x01``
     -
   * - MODE, partitioned
     - ``0x80 0x00``
     -
   * - PREFETCH_START
     - ``0x81 0x01``
     -
   * - PREFETCH of tile ``t``
     - ``0xt0`` and 14 data bytes
     - Byte ``k`` is bits ``[8k+7:8k]`` of that group's 112 index bits

Frames to different nodes can follow each other with no gap. Two frames to
the same node must have their last bytes at least 8 ring_clk cycles apart,
and MODE and PREFETCH_START count as the same node.

To use full-width mode with its routes ready, program the block in this
order:

1. While the block runs in partitioned mode, send one PREFETCH frame to each
   of the eight tiles with its part of the full-width index vector.
2. Send PREFETCH_START straight after the last tile frame. The spine's node is
   last on the ring, so the command cannot overtake the tiles' data.
3. Keep running partitioned traffic. The prefetch completes within the time
   given in the interface guide, section Miss and prefetch times.
4. Stop offering operands and send MODE full-width. Offer no operand until the
   mode change bound of the interface guide has passed.
5. Offer full-width vectors with the prefetched indices. The first one meets
   the hit latency.

To return to partitioned mode, stop offering new vectors once every group has
handed over its part of the last one, send MODE partitioned and wait out the
same bound. A vector that some groups have already handed over still
completes, so every group that owes its part must hand it over.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Clocks you supply
   * - func
     - 0
     - 0
     - core_clk and ring_clk
   * - shift
     - 1
     - 1
     - scan_clk, in multiples of four pulses
   * - capture
     - 1
     - 0
     - core_clk and ring_clk, free running

The block generates its own capture pulses and shift clocks, so the tester
supplies only steady clocks and the levels of test_mode and scan_en. Change
test_mode and scan_en only while scan_clk is stopped. Their rise has the
four ring_clk cycles of step 2 to settle before the first shift pulse, which
the top's implementation constraints time as four shift clock cycles, and
the fall of scan_en into capture is bounded as the paragraph after these
steps says:

1. Hold scan_clk low and raise test_mode. Both clocks at the flops stop
   within one cycle after test_mode rises and stay stopped until scan_en
   rises and falls. Raise scan_en at least 4 ring_clk cycles later. Raised together, scan_en can switch the tiles' clock muxes
   while core_clk is high and cut its last pulse short.
2. Wait at least 4 ring_clk cycles more, so that both clock controllers have
   stopped their clocks.
3. Shift with scan_clk at 400 MHz in multiples of four pulses. The first
   pulse clocks shift group 0, the next group 1, and so on. Drive each chain's
   scan_in and read its scan_out against its own group's shift clock, which
   rises on every fourth pulse.
4. Stop scan_clk and lower scan_en. The block passes two core_clk pulses and
   one ring_clk pulse after it has synchronized the fall of scan_en. Wait at
   least 8 ring_clk cycles before you raise scan_en again.
5. Raise scan_en and shift the captured data out while the next pattern
   shifts in.
6. To leave test, hold scan_clk low, lower scan_en, then lower test_mode, and
   then apply both resets as in `Resets`_, because the scan data leaves the logic
   in an arbitrary state.

Shift group ``g`` holds tiles ``g`` and ``g + 4`` and spine chain ``16 + g``.

The fall of scan_en in step 4 must reach every scan enable, clock gate test
enable and clock mux select before the launch pulse, which the controllers
pass three cycles after their first flop takes the fall. scan_en has no
timing relation to core_clk or ring_clk, so the block's capture constraints
treat it as an asynchronous input. At the top, its path from the scan_en pin
to each core_clk endpoint is bounded to 2,200 ps plus the endpoint's clock
latency, to each core_clk mux select to 2,200 ps, and to the ring's flops
and mux to 10 ns. That bound holds the controllers' wait while the core
controller's first flop takes its clock less than 770 ps after the core_clk
pin, which ``make capture-sync-clock`` measures: 698.6 ps at SS, 512.1 ps at
TT and 405.5 ps at FF on the final layout. The tiles' part is timed through
their views. The bound counts from the controllers' own sampling, so it does
not depend on when the fall arrives or on your wire to the pin, as long as
scan_en falls once and cleanly. In the top's sign-off (2e404e8) the path
meets its bound with +194.2 ps at SS, +545.8 ps at TT and +752.1 ps at FF,
the worst through a 1.7 ns repeater tree into u_tile3. The tile's own
sign-off gives its pin a budget of 1,800 ps from the tile's mean clock
arrival, with three core_clk cycles, and meets it with +263.9 ps at SS and
+623.5 ps at FF (hold +80.7 and +29.6 ps); the routed top brings the fall to
u_tile3's pin 1,716 ps after that tile's mean arrival at SS. Hold is not
checked for scan_en at the top, since the clocks are stopped whenever it
changes.

Outside shift mode the scan ports carry no data, because scan_en is low and
no flop takes its scan input. The block's func and capture constraints still
give them a core_clk budget of 100 ps each way, so that every port is timed,
and you need not time them in those modes.
The chain lengths are given in the scan chain description that scan insertion
writes.

Pins
----

The block measures 363.312 x 191.430 um. Its signal pins are placed on the
north, south and west edges, and none on the east edge. Every signal pin is
0.024 um wide and reaches 0.192 um into the die. Positions below are pin
centres in micrometres from the die's lower left corner, taken along the edge
(x on the north and south edges, y on the west edge).

Lanes 0 to 63 are on the north edge and lanes 64 to 127 on the south edge, on
M5, in lane order from west to east. The 39 pins of one lane sit together at
0.096 um, every second M5 track: its 16 op_data bits, then its 7 op_index
bits, then its 16 res_data bits, each in ascending bit order. Lanes repeat
every 5.136 um, and a few steps are 5.088 um where the pins snap to the track
grid. Each group's op_valid, op_ready and res_valid sit between its lanes 7
and 8. Every lane pin is placed straight across the port buffer strip from
the tile pin that it feeds, so the pattern repeats at the tile pitch of
90.288 um, and the south edge uses exactly the x positions of the north edge.
A register-file slice that abuts the block lane for lane must present its
pins in this order and at these positions.

core_clk is on M5 on the north edge at x = 181.644 um, in the channel between
tiles 1 and 2. The ring, reset, test and scan pins are on M4 on the west edge,
within the spine's height, in the order of the first table from south to
north. The supply pins are the block's M9 straps, which run north to south
across the die.

The three tables below are generated. They were written by
scripts/handoff/pin_map.py from the final database of top run 10 (commit
6a41bef), and the final databases of run 11 (90550e3) and run 13 (b6153d3)
give the same tables.
You should not edit them by hand. To write them again from a
routed or placed top, run ``make pin-map`` (set REPORT_ODB for a database
other than the build's final top), which puts them in
build/reports/pin_map.rst. The pins come from the top's pin placement step,
so they do not change between runs with the same floorplan.

=====  =====  =================  ================  ================  =========  =======  ====  ===========================  ==================
Edge   Layer  Ports              First pin         Last pin          From (um)  To (um)  Pins  Pitch (um)                   Width x depth (um)
=====  =====  =================  ================  ================  =========  =======  ====  ===========================  ==================
north  M5     lanes 0 to 7       op_data[0]        res_data[127]     5.916      45.468   312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
north  M5     group 0 handshake  op_valid[0]       res_valid[0]      46.140     46.332   3     0.096                        0.024 x 0.192
north  M5     lanes 8 to 15      op_data[128]      res_data[255]     46.956     86.508   312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
north  M5     lanes 16 to 23     op_data[256]      res_data[383]     96.204     135.756  312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
north  M5     group 1 handshake  op_valid[1]       res_valid[1]      136.428    136.620  3     0.096                        0.024 x 0.192
north  M5     lanes 24 to 31     op_data[384]      res_data[511]     137.244    176.796  312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
north  M5     core_clk           core_clk          core_clk          181.644    181.644  1                                  0.024 x 0.192
north  M5     lanes 32 to 39     op_data[512]      res_data[639]     186.492    226.044  312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
north  M5     group 2 handshake  op_valid[2]       res_valid[2]      226.716    226.908  3     0.096                        0.024 x 0.192
north  M5     lanes 40 to 47     op_data[640]      res_data[767]     227.532    267.084  312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
north  M5     lanes 48 to 55     op_data[768]      res_data[895]     276.780    316.332  312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
north  M5     group 3 handshake  op_valid[3]       res_valid[3]      317.004    317.196  3     0.096                        0.024 x 0.192
north  M5     lanes 56 to 63     op_data[896]      res_data[1023]    317.820    357.372  312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
south  M5     lanes 64 to 71     op_data[1024]     res_data[1151]    5.916      45.468   312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
south  M5     group 4 handshake  op_valid[4]       res_valid[4]      46.140     46.332   3     0.096                        0.024 x 0.192
south  M5     lanes 72 to 79     op_data[1152]     res_data[1279]    46.956     86.508   312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
south  M5     lanes 80 to 87     op_data[1280]     res_data[1407]    96.204     135.756  312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
south  M5     group 5 handshake  op_valid[5]       res_valid[5]      136.428    136.620  3     0.096                        0.024 x 0.192
south  M5     lanes 88 to 95     op_data[1408]     res_data[1535]    137.244    176.796  312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
south  M5     lanes 96 to 103    op_data[1536]     res_data[1663]    186.492    226.044  312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
south  M5     group 6 handshake  op_valid[6]       res_valid[6]      226.716    226.908  3     0.096                        0.024 x 0.192
south  M5     lanes 104 to 111   op_data[1664]     res_data[1791]    227.532    267.084  312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
south  M5     lanes 112 to 119   op_data[1792]     res_data[1919]    276.780    316.332  312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
south  M5     group 7 handshake  op_valid[7]       res_valid[7]      317.004    317.196  3     0.096                        0.024 x 0.192
south  M5     lanes 120 to 127   op_data[1920]     res_data[2047]    317.820    357.372  312   0.096, lanes 5.088 to 5.136  0.024 x 0.192
west   M4     ring_clk           ring_clk          ring_clk          77.676     77.676   1                                  0.024 x 0.192
west   M4     ring_rst_n         ring_rst_n        ring_rst_n        78.252     78.252   1                                  0.024 x 0.192
west   M4     ring_in_frame      ring_in_frame     ring_in_frame     78.828     78.828   1                                  0.024 x 0.192
west   M4     ring_in_data       ring_in_data[0]   ring_in_data[7]   79.404     83.436   8     0.576                        0.024 x 0.192
west   M4     ring_out_frame     ring_out_frame    ring_out_frame    84.012     84.012   1                                  0.024 x 0.192
west   M4     ring_out_data      ring_out_data[0]  ring_out_data[7]  84.540     88.572   8     0.576                        0.024 x 0.192
west   M4     core_rst_n         core_rst_n        core_rst_n        89.148     89.148   1                                  0.024 x 0.192
west   M4     test_mode          test_mode         test_mode         89.724     89.724   1                                  0.024 x 0.192
west   M4     scan_en            scan_en           scan_en           90.300     90.300   1                                  0.024 x 0.192
west   M4     scan_clk           scan_clk          scan_clk          90.876     90.876   1                                  0.024 x 0.192
west   M4     scan_in            scan_in[0]        scan_in[19]       91.404     102.300  20    0.528 to 0.576               0.024 x 0.192
west   M4     scan_out           scan_out[0]       scan_out[19]      102.876    113.724  20    0.528 to 0.576               0.024 x 0.192
=====  =====  =================  ================  ================  =========  =======  ====  ===========================  ==================

=========  =====  =================================================================================
Lanes      Edge   Bits of lane l, in order along the edge
=========  =====  =================================================================================
0 to 63    north  op_data[16l+0] to [16l+15], op_index[7l+0] to [7l+6], res_data[16l+0] to [16l+15]
64 to 127  south  op_data[16l+0] to [16l+15], op_index[7l+0] to [7l+6], res_data[16l+0] to [16l+15]
=========  =====  =================================================================================

===  =====  ======  ==============  ==========  ==========  ==========  =========  ================
Net  Layer  Straps  Direction       Width (um)  Pitch (um)  First (um)  Last (um)  Extent (um)
===  =====  ======  ==============  ==========  ==========  ==========  =========  ================
VDD  M9     69      north to south  1.600       5.200       4.680       358.280    0.531 to 190.899
VSS  M9     70      north to south  1.600       5.200       2.080       360.880    0.531 to 190.899
===  =====  ======  ==============  ==========  ==========  ==========  =========  ================

Supply bumps
------------

Supply is fed from bumps on a 50 um grid over the whole die, with VDD and
VSS alternating as a checkerboard. On this die that gives 7 columns by 4
rows, 14 bumps on each rail. The grid is centred on the die, so the outer
columns lie 31.656 um in from the west and east edges and the outer rows
20.715 um in from the north and south edges. Each bump has a 16 um pad that
lands on the M9 straps of its own net.

.. list-table:: Bump centres on M9, rows at y and columns at x (um)
   :header-rows: 1
   :stub-columns: 1

   * - y
     - 31.656
     - 81.656
     - 131.656
     - 181.656
     - 231.656
     - 281.656
     - 331.656
   * - 170.715
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 120.715
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 70.715
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 20.715
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The rows at 20.715 and 70.715 um lie over the south tiles, and those at
120.715 and 170.715 um over the north tiles. No row is centred over the
spine. Tiles 0, 3, 4 and 7 each have two columns over them, and tiles 1, 2, 5
and 6 have one. The column at 181.656 um runs over the channels between tiles
1 and 2 and between tiles 5 and 6.

The static IR analysis takes each bump as an ideal source at points on the
M9 straps under its pad, one every 4 um along the pad on each strap.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Source points
   * - VDD
     - 14
     - 168, 12 a bump on three straps
   * - VSS
     - 14
     - 176, 12 a bump on three straps, and 16 at the two bumps of the
       column at 181.656 um, which cover four straps

The flow writes this list from the floorplan (``make top-bumps``). The
figures in the next section hold for these sites. If your bump grid lands
differently on the block, the static drop must be analysed again with your
sites.

Power and static drop
---------------------

These figures are those of top run 13 (flow files of b6153d3, signed off at
1f51c41) and tile run 6 (dd29fa0). Peak power is the bench run test=peak
(all eight groups permuting random data every cycle while the router solves
a prefetched pattern) at TT in func mode. The drop limits are the shares of
the specification's 3% at 1.25 times peak power, given in the Darningo-PERM
specification, section Power grid.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Figure
     - Measured
     - Limit
   * - Block power, test=peak, TT
     - 97.33 mW, with each tile counted at the 11.00 mW of its own run
     - recorded
   * - Idle power, test=idle
     - 3.06 mW, 3.1% of peak
     - at most 15% of peak
   * - Static drop, top, func
     - VDD 0.76%, VSS 0.71%
     - at most 1.8%
   * - Static drop, tile, func
     - VDD 0.42%, VSS 0.46%
     - at most 0.6%
   * - Static drop in shift mode, test=shift, every chain full of random
       data (rebuilt tile and top; TT from make own-shift-ir, SS and FF
       from make ir-hold-reports at e2dc2e2)
     - block 20.99 mW at TT: top 0.357%, tile 0.042%; at SS top 0.377%
       (20.26 mW), tile 0.049%; at FF top 0.408% (27.38 mW), tile 0.045%
     - within the same shares

Timing views
------------

The hand-off holds two Liberty views of the block at each corner (SS, TT and
FF). The late view (perm_top_slow.lib) gives each output its latest
clock-to-output, and the early view (perm_top_slow_early.lib) gives it the
earliest. The two differ only in those arcs, so you must read them as a pair,
the late view for max and the early view for min:

.. code-block:: tcl

   read_liberty -max perm_top_slow.lib
   read_liberty -min perm_top_slow_early.lib

Read alone, the late view serves hold checks with the latest clock-to-output
too. On run 9 that was up to 37.8 ps later than the layout's earliest at SS
(scan_out[19]), which hides hold violations at the receiving registers. The
tile's views (perm_tile_slow.lib and perm_tile_slow_early.lib) come in the
same pairs.

Both views are written from the routed level with its extracted parasitics.
``make handoff`` times every port from the view pair and from the netlist
with its SPEF, and fails where the two differ by more than 1% of the port's
clock period (10 ps at core_clk). On run 13 (hand-off 4, e72f242) the
top's lane and ring outputs agree within 0.5 ps at every corner, and its
inputs within 1.6 ps, except the scan ports: scan_in[5] within 5.3 ps, and
scan_out[15], whose 20.6 fF net the view lumps at its driver, reads up to
6.2 ps earlier in the view (kind for setup, strict for hold). scan_en is
compared too, on core_clk, since the top times the fall into capture
through the tiles' scan_en arcs; on the rebuilt top (hand-off at 0c52f2c)
it agrees within 8.5 ps at SS, 7.5 ps at TT and 6.8 ps at FF, the view
reading slightly late, and the tile's within 1.8 ps. The views
are written without an output load: give each output the load of your own
net. Written with the flow's 3 fF, as up to hand-off 3, every output's
tables held that load and read 8 to 11 ps late at SS under your own.

What was not run or checked
---------------------------

The points below are read from the sign-off configuration of both levels,
the top's sign-off logs of run 13 and the tile's of tile run 6. What is still
open is listed in the Darningo-PERM readme, section What is open, and is not
repeated here.

- DRC was sampled. At the top the deck ran on 148 of the die's 740 windows,
  drawn by its seed, and the other 592 were not checked. In the tile it ran
  on 36 of 72 windows. The 213,930 markers at the top (12,142 in the tile)
  that fall in rules which stock ASAP7 blocks also break were not judged.
- LVS traced the GDS's metal and vias to the cells' pins, because the ASAP7
  kit that the flow installs has no LVS deck. No device was extracted. At the
  top the tiles were traced to their pins and not inside, and the tile's own
  sign-off traces its wiring in the same way.
- No antenna check was made, because that kit has no antenna rules.
- Power leaves out glitch power, because the activity comes from a
  simulation without cell delays. It counts 1,200 ns of test=peak (1,586.6
  to 2,786.6 ns), and each tile counts with the figure of its own run rather
  than with the top's activity.
- IR drop is static only, with ideal supplies at the bump points at the top
  and at the tile's 13 M6 supply pins of each net. No dynamic drop, no bump
  or package resistance and no electromigration were analysed.
- One set of RC rules serves both the slow and the fast corner, so the
  wire capacitance is the same at SS and FF.
- Sign-off times the top with the tiles' Liberty views, not flat. The
  project's flat timing across both levels passes on run 13, and on the
  rebuilt tile and top (e2dc2e2), in every mode and corner (setup +8.5 ps,
  hold +2.0 ps). In shift mode it leaves out, as
  the views do, the paths into and out of the tiles' functional pins, which
  make shift-ports proves false while scan_en is high; 2,331 top endpoints
  then have no constrained path in shift.
- Fanout is not checked, because neither Liberty nor the SDC limits it.
- core_rst_n and ring_rst_n are timed by set_max_delay alone, with no port
  budget.
- Nets with a non-default rule were held to the LEF's spacing, not to that
  rule's.
- Equivalence was proved with scan_en low only, and the 20 scan_out ports
  were not compared. The scan path is covered by the project's shift
  simulation through every chain of both final netlists.
- The crossing check is structural. It does not search shift mode, and the
  top does not see the crossings inside the tiles, which the tile's own
  check covers. The chain-tail entry (the spine's held_data registers to
  scan_out) is listed with a reason and not verified, as is the tile's
  (ring_write_data[2]_reg).
- The hand-off views of run 13, and those of the rebuilt top and tile
  (0c52f2c), were read back without error, and their port comparison
  passes at both levels and every corner (see Timing views). In capture
  mode the read-back counts 10 warnings at the top (OpenSTA 1551, one for
  each clock mux select that the capture bound ends at, which it times as
  an internal path endpoint) as expected. Its check_setup there reports 3
  input ports without an input delay and 3,513 unconstrained endpoints:
  check_setup counts only clocked paths, and scan_en and the resets are
  bounded by set_max_delay from their pins alone. The tile's views are written with the tile flow's 3 fF on each
  output; on beat_out_data[29], measured alone, their table gives the
  netlist's delay at 0 and 3 fF within 0.2 ps, and the tile's comparison
  agrees within 0.4 ps on every output. The release
  sign-off (``--release``) passes at both levels on the results of one
  clean ``make signoff``, whose databases are bit-identical to tile run 6's
  and top run 13's.
