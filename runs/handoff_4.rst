Hand-off 4: the top's view without the flow's output load
=========================================================

Hand-off 3 (runs/handoff_3.rst) failed the top's port comparison at SS:
every output of the top's view read its latest clock-to-output 8 to 9 ps
later than the netlist under the same 3 fF load (scan_out[16] to [18] 10.2
to 10.7 ps, over the 10 ps tolerance), and its earliest as much later.

Diagnosis, on run 13's hand-off files (build/handoff):

- scan_out[16] is driven by a BUFx2 over a 5.93 fF net. The view session's
  own measurement (write_clock_to_output, after write_timing_model) gave
  757.8 ps latest at SS, and the netlist session (port_timing.tcl, 3 fF,
  derate 1.05) gave 795.7 ps, which is 1.05 x 757.8. Fresh OpenSTA sessions
  on the netlist and its SPEF give 746.3 ps at 0 fF and 757.4 ps at 2.88 fF
  on the port: the view session's measurement "at 0 fF" was taken at 3 fF.
- The view's table reads 757.85 ps at its pin capacitance (5.93 fF, no
  external load) and 767.6 ps at 5.93 + 3 fF, where the netlist gives
  757.8: the table holds the flow SDC's 3 fF (set_load 3 [all_outputs]),
  which the view session kept, and the integrator's load comes on top.
- In a probe, set_load on an output port after a timing update left the
  port's delay unchanged while the load stayed below the net's extracted
  capacitance (0, 3 and 5 fF gave the same slack), so the session's later
  set_load 0 did not undo the SDC's load either.

Fix (e72f242): scripts/handoff/top_views.tcl drops set_load from the view
constraints as it drops set_driving_cell, and fails when either is missing.
No flow file changed, so run 13's databases stand.

``make handoff HANDOFF_JOBS=2`` at e72f242 on run 13 and tile run 6 wrote
the top's views again and read every view back (14 of 14 sessions at each
level), and both levels' port comparisons pass at every corner:

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Worst difference, view minus netlist
     - Figures over the tolerance
     - Verdict
   * - perm_tile, SS / TT / FF
     - +2.3 / +2.0 / +1.9 ps (late, scan_in[0] and [1]), as hand-off 3
     - 0
     - PASS
   * - perm_top, SS
     - +5.3 ps (early, scan_in[5]); hand-off 3: -11.4 ps, 3 over
     - 0
     - PASS
   * - perm_top, TT
     - +5.8 ps (late, scan_out[15]); hand-off 3: -7.1 ps
     - 0
     - PASS
   * - perm_top, FF
     - +6.2 ps (late, scan_out[15]); hand-off 3: -4.9 ps
     - 0
     - PASS

Every lane and ring output of the top now agrees within 0.5 ps at each
corner, late and early. scan_out[15], whose 20.6 fF net runs from a
repeater across the die, reads 5.2 ps (SS) to 6.2 ps (FF) earlier in the
late view and 4.7 to 5.7 ps earlier in the early view: the view lumps the
net's capacitance at its driver and has no wire delay to the port, so it is
kind there for setup and strict for hold, within the tolerance.

The tile's views are written from the tile's flow SDC, which also sets 3 fF
on each output (flow/tile/write_views.tcl). On one output measured they do
not hold it: fresh OpenSTA sessions on the tile's netlist and SPEF give
beat_out_data[29] 465.5 ps at SS with no load and 474.3 ps with 3 fF, and
the tile's late view, at its pin capacitance of 0.26 fF plus the same
loads, 465.5 and 474.1 ps. Its net is below the 3 fF, where the top's
scan_out[16] net (5.93 fF) was above it, as in the probe above. The other
tile outputs were not measured so; the tile's port comparison agrees within
0.4 ps on every output at every corner. The tile views were not rewritten,
since the top's flow and sign-off read them.

Excerpt of build/handoff/perm_top/perm_top_port_timing.txt, SS:

.. code-block:: text

   perm_top timing view against its netlist, slow corner
   
   Netlist: -max perm_tile_slow.lib -min perm_tile_slow_early.lib perm_top.v perm_top_slow.spef
   View: -max perm_top_slow.lib -min perm_top_slow_early.lib
   
   Setup and hold in ps, as the view gives them (inputs), and clock to output, latest from
   the late view and earliest from the early view (outputs). Difference is view minus netlist
   in slack, so a positive figure is a view kinder than the layout. Tolerance: 1% of the port's clock period.
   
   port group             clock     ports  late netlist  late view  worst late diff          early netlist  early view  worst early diff         over
   lane inputs, group 0   core_clk  369    -146.8        -146.8     +1.1 (op_index[111])     526.6          526.3       +0.7 (op_index[49])      0
   lane inputs, group 1   core_clk  369    -148.2        -149.5     +1.3 (op_index[216])     524.2          523.9       +1.2 (op_index[184])     0
   lane inputs, group 2   core_clk  369    -156.9        -157.0     +1.0 (op_index[334])     538.2          537.9       +0.7 (op_index[273])     0
   lane inputs, group 3   core_clk  369    -142.1        -142.0     +0.8 (op_index[367])     523.1          522.4       +0.8 (op_index[441])     0
   lane inputs, group 4   core_clk  369    -145.9        -146.0     +1.1 (op_index[558])     525.9          525.5       +0.7 (op_index[497])     0
   lane inputs, group 5   core_clk  369    -156.0        -156.4     +1.4 (op_index[600])     528.2          527.8       +0.6 (op_index[600])     0
   lane inputs, group 6   core_clk  369    -159.9        -161.2     +1.3 (op_index[776])     538.6          538.3       +1.1 (op_index[776])     0
   lane inputs, group 7   core_clk  369    -136.0        -136.0     +0.6 (op_index[837])     518.7          518.0       +0.7 (op_index[886])     0
   ring inputs            ring_clk  9      -94.2         -94.4      -1.4 (ring_in_data[7])   464.2          463.9       +1.6 (ring_in_data[7])   0
   scan inputs            core_clk  20     -118.5        -118.3     -4.7 (scan_in[5])        471.4          472.1       +5.3 (scan_in[5])        0
   lane outputs, group 0  core_clk  258    926.6         926.5      +0.3 (res_data[187])     686.4          686.2       -0.3 (res_data[176])     0
   lane outputs, group 1  core_clk  258    920.3         920.1      +0.3 (res_data[262])     681.5          681.3       -0.3 (res_data[262])     0
   lane outputs, group 2  core_clk  258    937.9         937.7      +0.3 (res_data[714])     696.9          696.7       -0.2 (res_data[568])     0
   lane outputs, group 3  core_clk  258    953.8         953.6      +0.3 (res_data[901])     710.9          710.7       -0.3 (res_data[901])     0
   lane outputs, group 4  core_clk  258    925.7         925.5      +0.2 (res_data[1237])    685.9          685.7       -0.2 (res_data[1243])    0
   lane outputs, group 5  core_clk  258    922.5         922.4      +0.2 (res_data[1523])    683.2          683.0       -0.2 (res_data[1495])    0
   lane outputs, group 6  core_clk  258    934.5         934.4      +0.3 (res_data[1732])    693.5          693.3       -0.3 (res_data[1732])    0
   lane outputs, group 7  core_clk  258    955.8         955.6      +0.2 (res_data[1811])    712.5          712.2       -0.2 (res_data[2001])    0
   ring outputs           ring_clk  9      1151.5        1151.2     +0.5 (ring_out_data[6])  1002.0         1001.7      -0.4 (ring_out_data[6])  0
   scan outputs           core_clk  20     1203.3        1198.2     +5.2 (scan_out[15])      669.3          668.1       -4.7 (scan_out[15])      0
