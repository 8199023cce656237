Darningo-PERM design review
===========================

The plan of Darningo-PERM was reviewed against the requirements by working
concrete cases through it. Every fault below was shown with a failing case,
and the specification and the interface guide carry the fix. Rows DR-1 to
DR-13 come from the review of the first plan and DR-14 to DR-18 from the
review of the revised plan. Rows DR-19 to DR-24 were found while the
specification was written, DR-25 by the four-state simulation, DR-26 to
DR-28 in the top's layout runs 6 and 7, DR-29 in the hand-off read-back
of the rebuilt tile, DR-30 and DR-31 in the top's runs 8 to 11, DR-32 and
DR-33 in top runs 11 and 12, DR-34 in the tile-net report of top run 12.

Bench runs are named as in the specification, section Names and figures.

.. list-table::
   :header-rows: 1
   :widths: 7 33 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Routes for pattern A are in place, and pattern B differs only in
       tile 7. Tiles 0 to 6 match their own tags and run B through arrays set
       for a colouring that the new solve changes, which gives wrong data or a
       deadlock. A prefetch during full-width traffic mixes two solutions in
       the same way.
     - serious
     - One route valid flag for the whole block, cleared when any full-width
       solve starts and set when every bank holds the new solution. Operands
       stay in the head until launch. A prefetch waits for partitioned mode.
     - test=full_stream (change confined to group 7), test=prefetch
       (prefetch written during full-width traffic)
   * - DR-2
     - Groups 0 to 6 of a vector are accepted, group 7 is late, and a mode
       write arrives. With every op_ready low until the block drains, group 7
       can never hand over its part and the block hangs.
     - serious
     - While a change waits, op_ready stays high on groups that still owe
       their part of a vector and low elsewhere
     - test=mode_change
   * - DR-3
     - Shift and capture both have test_mode high, so the tile muxes switch on
       scan_en between a stopped shift clock and a running core_clk. Runt
       pulses and an unknown number of capture pulses follow.
     - serious
     - Clock controllers at the roots in the spine, stopped in shift and
       passing exactly two core_clk pulses and one ring_clk pulse in capture
       on a synchronized trigger
     - Capture-mode timing in signoff, and the scan netlist simulation that
       counts the pulses at the flops
   * - DR-4
     - All 896 index bits are zero. Raw indices give ingress tile 0 all 128
       edges and the colouring cannot split the graph, and per-group repair
       cannot give the 128-lane result.
     - serious
     - The router repairs over all 128 lanes with a claimed-source map before
       colouring, inside ROUTER_CYCLES. Tags hold the indices before repair.
     - test=full_stream (all-zero and duplicate indices, each sent twice),
       and the reference model's tests
   * - DR-5
     - The shift clock counter has no reset, so the tester cannot know which
       pulse clocks which group and a four-state simulation keeps every shift
       clock unknown
     - moderate
     - Non-scan counter flops cleared asynchronously while test_mode is low.
       The first pulse after test_mode rises goes to group 0.
     - Four-state Icarus simulation and scan shift simulation, both from an
       unknown start
   * - DR-6
     - With the spine first on the ring and tile 4 ninth, a short command
       reaches the spine before tile 4 holds its new indices, and the router
       solves the old pattern
     - moderate
     - The spine's node is last on the ring, and the router starts only when
       all eight tiles report their new vector loaded into core_clk
     - test=prefetch (tile 4 written last, command sent at once)
   * - DR-7
     - In a sustained full-width stream a second operand is accepted while
       the serializer is busy and waits, giving 16 cycles against the limit
       of 14 at W = 4
     - moderate
     - Full-width acceptance paced to one vector every ``B`` cycles, and
       latency counted from the accepting edge in uncontended runs
     - test=full_stream (FIGURE full_latency and full_interval)
   * - DR-8
     - At W = 2 a beat link is 32 bits, so two beats cannot carry the 112
       index bits or the 128 colour bits
     - moderate
     - Transfer lengths ``ceil(112/16W)`` and ``ceil(128/16W)`` from the
       package
     - The bench at W = 2, 4 and 8 (make target)
   * - DR-9
     - A west-edge clock entry puts about 500 ps of insertion on the lane
       ports. Port budgets count from the mean register arrival, but the port
       registers must still lie within 50 ps of it and integration needs the
       insertion figure.
     - moderate
     - core_clk enters on the north edge above the spine's centre, the port
       registers hang under each tile's root gate, and the integration notes
       state the insertion delay
     - signoff clocks check (port skew) at both levels, and flat timing
       across the levels
   * - DR-10
     - At a strap pitch near 12 um a tile's own drop approaches its 0.6%
       share
     - moderate
     - Tile M5 and M6 straps at 5.4 um or less, which brings the tile's drop
       to an estimated 0.1% to 0.2%. The split of 1.8% and 0.6% stands.
     - signoff ir check at both levels in func mode, and the shift-mode IR
       figure
   * - DR-11
     - At W = 8 the spine needs about 57 um, and a fixed tile shape gives a
       die of 1.74:1. The stack of heights also summed to 186 um, not 185.
     - moderate
     - W limited to 2, 4 or 8, the spine height and tile aspect recomputed
       from the chosen W, and the die given as 370 x 186 um
     - The project's floorplan check in CI
   * - DR-12
     - A group's chain samples on every fourth scan_clk pulse, and the scan
       ports had no stated clock or phase at the boundary
     - moderate
     - Each group's scan_in and scan_out timed against that group's
       shift_clk at the port, with scan_clk kept at 400 MHz
     - signoff sdc and constrained checks in shift mode, and the scan shift
       simulation
   * - DR-13
     - A handshake takes 4 to 6 ring_clk cycles and the ring cannot hold
       frames back, so two short frames to one node in a row can lose the
       second
     - moderate
     - Shortest spacing stated as 8 ring_clk cycles between last bytes, and
       the crossing is idle again within 7
     - test=ring_spacing
   * - DR-14
     - At a mode change group 0 has already handed part of the next vector
       into its skid buffer before the current one launches, so the block
       waits for a vector that can never complete
     - serious
     - The pacing rule never lets a group accept vector ``n + 1`` before
       vector ``n`` launches, so no group is a vector ahead. The partial
       vector rule of DR-2 covers the rest.
     - test=mode_change
   * - DR-15
     - You cannot tell when a mode write starts to govern new operands
     - moderate
     - The interface guide bounds it at 10 ring_clk cycles plus 16 core_clk
       cycles from the frame's last byte when the block is empty, extended
       by the drain time, and forbids new-mode operands before then
     - test=mode_change
   * - DR-16
     - With test_mode as the test enable, every clock gate is forced open in
       capture and no gate enable can be tested
     - moderate
     - Functional clock gates take scan_en as their test enable, open in
       shift and functional in capture. The shift clock gates and the
       controllers' gates keep their own enables.
     - Capture-mode timing, and the scan shift and capture netlist
       simulation
   * - DR-17
     - At W = 8 the operand register was held too long to allow one permute
       every two cycles
     - moderate
     - Launch decided in the cycle after acceptance from the registered
       presence and match, the head freed at the launch edge, and the next
       acceptance ``B - 1`` edges after the launch
     - The bench at W = 2 and 8 (make target) with test=full_stream
   * - DR-18
     - One late group left the full-width latency over its limit for the
       rest of the stream
     - moderate
     - All groups restart in the same cycle after each launch
     - test=late_group
   * - DR-19
     - Frames written while core reset is asserted cannot complete their
       handshake, so a second frame to a node is lost even at the rated
       spacing
     - minor
     - The spacing rule holds only while core reset is released. The first
       frame to each node is held and loaded after the reset, as the
       interface guide states.
     - test=reset_core
   * - DR-20
     - A frame waits in a crossing during core reset. Core reset ends and a
       ring reset clears the held data one edge later, while the core side
       still sees the old request through its synchronizer and loads cleared
       or changing data. A false write of MODE or PREFETCH follows.
     - moderate
     - The held data changes only when a frame loads it. A ring reset clears
       the request and frame assembly and leaves the data.
     - test=reset_both (resets in each cycle of a crossing)
   * - DR-21
     - A tile that misses on every partitioned operand can keep a waiting
       full-width bank solve from its solver without bound, and the prefetch
       never completes
     - minor
     - A waiting bank solve is passed by at most one partitioned solve, so a
       prefetch waits for at most two in each tile
     - test=prefetch (partitioned misses during the solve)
   * - DR-22
     - A MODE write straight after PREFETCH_START applies while the router
       still solves the prefetch. Full-width operands then miss and ask the
       busy router for a second solve.
     - serious
     - A mode change applies only when every tile is idle, the full-width
       pipeline is empty and the router is idle, so a prefetch and a
       full-width miss never overlap
     - test=prefetch (mode write straight after the command)
   * - DR-23
     - A PREFETCH write loads into a tile between two of its index beats. The
       router solves a mix of two vectors and the tile takes a tag that the
       solution does not match, so a later vector can hit on wrong routes.
     - serious
     - The tile sends the vector held after the request edge and keeps it as its
       next tag. A vector that loads later waits for the next prefetch.
     - test=prefetch
   * - DR-24
     - The op_ready flop is a port register but runs on the ungated branch
       above the root gate, so it arrives earlier than the gated port
       registers by the gate's delay
     - minor
     - The clock tree balances the ungated handshake branch with the gated
       port registers to within 50 ps
     - signoff clocks check (port skew) at the tile level
   * - DR-25
     - At power-up both resets are asserted together at their minimum
       lengths. Core reset ends about 40 ns before ring reset has reached the
       ring flops, so the core side of each crossing samples a request that
       holds no known value and can load a false MODE or PREFETCH write. The
       four-state simulation showed op_ready unknown on the synthesized top.
     - serious
     - When both resets are applied, core_rst_n stays low until at least 6
       ring_clk cycles after ring_rst_n falls, so every ring node is in reset
       before the core side samples it. Release order is then free.
     - Four-state simulation (tests/sim/four_state.sh), both release orders,
       in func and shift mode
   * - DR-26
     - The spine's router and merge gates each serve registers along the
       whole spine, and the tree builder balances each gated net on its own.
       In run 7 the router's registers arrived at 768 ps at SS and the merge
       stage's at 636 ps, so router-to-merge paths missed setup by 23 ps and
       the port registers spread by 55 ps.
     - serious
     - One insertion target for every register group and every tile
       (specification, section Clock structure). After the tree, the
       builder's delay buffers are taken out and every group is padded to
       the latest, ahead of its gate's clock pin, and the chains are trimmed
       at global route.
     - signoff clocks (port skew) and timing at the top, run 8
   * - DR-27
     - A tile output pin drives a long top net through the tile's own output
       cell, which the top's repair cannot size. beat_out_data[82] ran 139 um
       to three registers and read 0.3506 ns of slew at SS against 0.32 ns.
     - minor
     - Tile output nets over 60 um get a buffer beside the pin after the
       tree, and the top's output ports get a slew limit in the flow
     - signoff electrical at the top, and the tile-net report
       (scripts/report_tile_nets.tcl), run 8
   * - DR-28
     - The tile's timing views were written at an ideal input slew. The top
       drove u_tile7/ctl_launch at 420 ps, and the full-width launch path
       read +51.7 ps in sign-off's view-based timing and -52.6 ps flat.
     - serious
     - The views carry setup and hold tables over the input slew and a
       320 ps slew limit at every pin, so the top's repair sees the cost of
       a slow edge at a tile input
     - flat timing (scripts/flat_timing.tcl) against signoff timing, run 8
   * - DR-29
     - The timing model leaves the SDC's derates out, and the top derates no
       check arc of a macro. A tile input's setup and hold values therefore
       leave out the 5% derate on the tile's own 370 ps of insertion and on
       its input paths, 24 to 39 ps kinder than the netlist at SS.
     - serious
     - A second view session at each corner and slew measures each input's
       slack with and without the derates, launched from the ideal clock,
       and the difference is added to that input's setup and hold tables
     - the hand-off port comparison (scripts/handoff) and flat timing, tile
       run 5 and top run 8
   * - DR-30
     - The trim at global route balances the tiles on the routed estimate,
       which read u_tile5's pin 50 ps later than the extracted top and
       u_tile4's 7 ps later (run 8). The lane inputs keep a 0 ps hold
       budget, which the limits fix, and leave each tile a window of 29 to
       56 ps, so a tile 60 ps late missed hold at FF by 42.9 ps.
     - serious
     - Each tile's clock is set again on the routed, extracted top by whole
       delay cells ahead of its pin, and hold is repaired there with
       buffers ahead of the tile inputs (flow/top/tile_clock.tcl,
       flow/top/eco_clock.tcl). Run 9 came to -28.9 ps at FF on 132
       endpoints, where the lane pins' setup ran out first.
     - signoff timing at the top, run 9
   * - DR-31
     - The full-width control loop leaves a tile (ctl_fw_present), crosses
       the spine's AND and OR tree and enters every tile again (ctl_open) in
       one cycle. In run 9 it took 582 ps from u_tile3's clock pin to its
       output, 560 ps in the spine and a 147 ps setup value, 24 ps more than
       the period, with every spine cell on it SLVT already.
     - serious
     - The loop's 23 gates are held for global placement on the spine's
       centre line, midway between the outermost control pins
       (flow/top/spine_fence.tcl), which bounds every round trip at about
       294 um of wire instead of 455 um. No RTL change.
     - signoff timing at the top, runs 9 and 11; at placement the loop's
       slack went from +14.7 to +83.8 ps, and in run 11 it is no longer
       among the failing paths
   * - DR-32
     - The merge router's beat address register drives the merge stage's
       beat_in_data registers along the whole spine through a chain of 33
       buffers (about 610 ps at SS), and the two ends hang under different
       clock gates whose groups each spread by about 56 ps. In run 11 the
       latest router register met the earliest merge register: setup -15.9
       ps at SS on 8 endpoints.
     - serious
     - A closing stage on the routed top (flow/top/eco_close.tcl) delays
       each late capture register's clock by a buffer ahead of its pin,
       where the register's outputs have the setup slack (600 ps and more)
       and its scan input takes a buffer for the hold that this costs. No
       RTL change. Splitting the address net by group at placement would
       remove the chain itself, and is not done.
     - signoff timing at the top, run 12: setup +1.1 ps at SS
   * - DR-33
     - The tile's placer pulls each port's buffer toward its loads, up to
       114 um from the pin on an 82 um tile (tile run 5: 73 of 429 inputs
       over 30 um). The pin wire is then the top's driver's load, and the
       tile's views count it again, so they read about 15 ps kinder on hold
       than flat timing: flat shift hold -16.8 ps at SS on op_index[893]
       into u_tile7 (run 12), which sign-off's view-based timing meets.
     - serious
     - Hold every port buffer beside its pin in the tile's placement
       (flow/tile/repair_place.tcl, dd29fa0, in the main line from
       4f95b9f). The flat session also sets the views' shift-mode false
       paths at the tile pins (f1fcbba): run 12's and run 13's remaining
       shift misses were lane inputs into scan flops' D pins in shift,
       which the views carry as false and make shift-ports proves.
     - tile run 6 (runs/perm_tile_trial_1.rst); top run 13: flat timing
       passes in every mode and corner, func hold at the lane inputs +5.3
       ps at FF at the boundary (runs/perm_top_route_9.rst)
   * - DR-34
     - Two-pin nets that cross the die: the top's output buffers for
       scan_out sit beside the tiles' pins and drive up to 384 um to the
       west-edge ports, and the ring nets between south-row tiles run 164
       to 170 um. The repair at global route sizes the drivers up but
       splits no wire: run 12 read 0.657 ns of slew at scan_out[15] and
       0.296 ns on a ring net at SS (limit 0.32 ns), which sign-off's slew
       check does not list, since no library limit reaches a port.
     - moderate
     - Repeaters before the first global route on every net with one
       driving cell and one load, an output port or a tile input, longer
       than 130 um (flow/top/long_net_repeaters.tcl, b6153d3).
     - top run 13: 42 repeaters on 37 nets; worst output port slew 0.144
       ns, worst net at a tile output pin 0.220 ns at SS (make
       report-tile-nets)
   * - DR-35
     - The top's timing view kept the flow SDC's 3 fF on each output: the
       view session timed the top with it before write_timing_model, and
       its clock-to-output tables held it, with the integrator's load on
       top. Every output of run 13's view read 8 to 11 ps later than its
       netlist at SS under the same load (scan_out[16] to [18] over the 10
       ps tolerance), and its early view as much later, kind for hold.
     - moderate
     - The view constraints drop set_load as they drop set_driving_cell
       (scripts/handoff/top_views.tcl, e72f242). The tile's views are
       still written with the tile flow's 3 fF; on beat_out_data[29] their
       table gives the netlist's delay at 0 and 3 fF within 0.2 ps, and
       every tile output agrees with the netlist within 0.4 ps.
     - hand-off 4 on run 13: the top's port comparison passes at SS, TT
       and FF (worst 5.3, 5.8 and 6.2 ps; runs/handoff_4.rst)
