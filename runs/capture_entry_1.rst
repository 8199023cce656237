Capture entry 1: the fall of scan_en timed into capture
======================================================

Every sign-off mode held scan_en constant (func and capture at 0, shift at
1), and the implementation constraints launch scan_en only on the shift
clocks, so no run gave a figure for the fall of scan_en into capture. After
the fall, each clock controller takes scan_en low at its synchronizer's
first flop (edge 1), loads its pulse count at edge 3 and passes the launch
pulse at edge 4. By then scan_en must have settled at every SE pin, clock
gate test enable and clock mux select.

Fix
---

The capture SDCs of both levels (1f776b5) leave scan_en free and time its
fall in a path group of its own, capture_entry:

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Port budget from the mean core_clk register arrival
     - 1,800 ps (the top's 100 ps and 1,700 ps of repeater chain)
     - 100 ps (the limits' scan_* entry)
   * - Setup
     - multicycle 3
     - multicycle 3
   * - Hold
     - at the launch edge
     - one cycle before it
   * - core_clk mux selects
     - data check against the clock at the mux's functional input
     - same, spine muxes; the tiles' through their views
   * - ring_clk flops and mux select
     - crossing bound of one ring_clk period
     - same

make capture-entry-proof (b17965c) proves on the RTL that the core and ring
controllers pass no pulse at edge m unless the first flop took scan_en low
at edge m - 3, covers a pulse exactly three edges after the fall, and fails
on a controller that starts one edge early. The testbench checks at every
change of scan_en that the clocks are stopped and that scan_en rises 8
ring_clk cycles after its fall. The tile's views and the top's hand-off view
now write the mux data checks into their scan_en arcs.

Runs
----

A tile sign-off with a 1,000 ps tile budget and false paths between the two
controllers' clocks passed slack (capture_entry setup +1,063.9 ps at SS,
+1,423.5 at FF) but failed constrained::

   fail crossings/capture: core_clk to ring_clk: no bound on the paths to
   clock_gate_1/SE, clock_gate_10/SE and 258 more; ring_clk to core_clk: no
   bound on the paths to array_data[0]_reg/SE, array_data[100]_reg/SE and
   3370 more

The false paths became the one ring_clk period bound. A data check at the
ring mux stayed unbounded under that exception (``signoff run --early`` on
the placed top: "no bound on the paths to u_spine_clocks.u_ring_mux.u_cell/A2,
u_spine_clocks.u_ring_mux.u_cell/B2"), so the ring mux select now ends the
path itself under the same bound. With both changes ``signoff run --early``
passes constrained, exceptions and sdc at both levels.

The top's clock tree stage of this session (4_1_cts.odb, estimated wires,
SS) gave the worst setup path +467.5 ps into u_tile3/scan_en, after a chain
of 17 BUFx16f repeaters (1.4 ns from the port). Hold at the launch edge
failed by 106.6 ps at the ring controller's first flop and 57.1 ps at the
spine's beat_in_data[132] SE pin: the mean core_clk arrival that the budget
counts from is 724.9 ps, while the core controller's first flop takes its
clock at 740.8 ps and the ring controller's at 814.0 ps (ring mean 713.1
ps). No pulse reaches a flop within a cycle of either change of scan_en, so
the top's hold check moved one cycle before the launch edge (+942.9 ps
there). The tile's budget rose from 1,000 to 1,800 ps to cover that chain.

Tile sign-off on the rebuilt tile (1f776b5, ``--record``): SIGNOFF PASS,
27 passed (perm_tile_signoff_5.txt). Cell area 3,140.97 um2, wire 146,966 um
and power 10.9963 mW equal tile run 6's. Setup reads +7.7 ps (capture,
core_clk, SS; tile run 6 +7.8 ps in func) and hold +3.1 ps (shift, FF).

.. list-table:: capture_entry, worst path
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +263.9 ps (u_operand_buffer.entry_data[0][37]_reg/SE)
     - +80.7 ps (prefetch_index[46]_reg/SE)
   * - TT
     - +498.9 ps
     - +47.8 ps
   * - FF
     - +623.5 ps
     - +29.6 ps

Routed top
----------

The top's flow, rebuilt by make on the new tile views, finished its final
stage just before this stop. One OpenROAD session on its 6_final.odb with
the flow's SPEF at SS (not the sign-off extraction) gives, in
capture_entry: setup +188.8 ps into u_tile3/scan_en (+216.8 ps into
u_tile7), +1,157.5 ps at the spine's core_clk mux selects and +6,996 ps under
the ring_clk bound; hold, one cycle before the launch edge, +1,009.6 ps. The
mean core_clk arrival is 652.8 ps, the core controller's first flop takes its
clock at 698.6 ps (45.8 ps later) and the ring controller's at 809.6 ps (ring
mean 665.2 ps, 144.3 ps later).

Not run
-------

The top's sign-off, flat timing and the hand-off with these constraints
were not run: the top's flow, rebuilt from an empty build folder, finished
only at the end of this stop. The top's figures above come from the flow's
SPEF, at SS only.
