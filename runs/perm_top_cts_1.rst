Top clock tree, first trials
============================

These trials built the top's tree on the placement of perm_top_place_3.rst,
with tile views taken from the tile's tree stage (run 4), to find the top's
problems before the routed tile was ready.

Trial 1: the tree builder crashed
---------------------------------

::

   [INFO CTS-0010]  Clock net "clonenet_1_u_spine_clocks.g_group\[3\].u_core_mux.clk1" has 2 sinks.
   [INFO CTS-0007] Net "u_spine_clocks.g_group\[2\].u_core_mux.clk1" found for clock "shift_clk2".
   Signal 11 received
    2# cts::TritonCTS::findLongEdges(...)
    3# cts::TritonCTS::cloneClockGaters(...)

While it built scan_clk, the tree builder cloned the group 3 shift clock gate,
whose sinks lie far apart. shift_clk3 is a generated clock on that gate's
output, and the builder crashed on it. A cloned shift gate would also leave
part of its group off the generated clock. flow/top/pre_cts.tcl now fixes the
spine's ten clock gates for the tree, and post_cts.tcl releases them.

Trial 2: 5,669 hold buffers and a congested global route
--------------------------------------------------------

The tree was built, and repair after it added 5,669 hold buffers (still -46.6
ps on u_tile7/op_index[51]). The global route then stopped with GRT-0116
after the slew repair. The tile view (ORFS generate_abstract on the tile's
tree stage) gave every lane input a shift-mode hold arc of 354 ps, because the
view was written with scan_en free, and the top padded the lane inputs in the
4 um strips along the die edge.

In shift mode scan_en is 1, so no functional tile input reaches a flop and no
functional output is captured. The tile views are now written by
flow/tile/write_views.tcl, one corner a session, without driving cells, and
with false paths between the functional ports and shift_clk.
tests/timing/shift_ports.py proves those paths structurally at both levels.

Trial 3: lane input budget
--------------------------

With the new views hold repair added 1,537 buffers and left -11.9 ps against
its 10 ps margin. Setup after the tree::

   u_tileN/op_index[*]      159 endpoints   worst -46.5 ps
   u_tileN/op_valid           6 endpoints   worst -39.9 ps
   from tile res_data: worst setup 194.9 ps
   from tile ctl_fw_match: worst setup 1.3 ps (to another tile's ctl_open)

The lane inputs arrive 450 ps after the top's mean register arrival. The top
adds its port buffer and wire (about 23 ps), and the derate on the 400 ps of
tree from core_clk to each tile's clock pin costs about 40 ps more than the
tile saw alone. The tile's lane input budget was 480 ps and is now 520 ps
(commit ffe6290). The spine's registers sat 908 ps after the clock edge,
because the core clock controller's gate and the group muxes had been placed
at the spine's west end, 140 um from where core_clk enters. They are now held
at the spine's centre for global placement (commit 579d793).

.. list-table::
   :header-rows: 1

   * - Trial (SS, func, after the tree)
     - Setup WNS
     - Hold buffers
     - Global route
   * - 1
     - not reached (crash)
     - none
     - not reached
   * - 2
     - -44.6 ps, 349 endpoints
     - 5,669
     - GRT-0116 after slew repair
   * - 3
     - -46.5 ps, 165 endpoints
     - 1,537
     - 0 overflow
