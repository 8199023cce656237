Capture entry 2: the top signed off with the fall of scan_en bounded
=====================================================================

Capture entry 1 gave both levels' capture SDCs a clocked form for the fall
of scan_en: a port budget from the mean core_clk register arrival, a
multicycle of 3 and a hold check one cycle before the launch edge. The tile
was signed off with it. This record is the top's sign-off.

First top sign-off: the clocked form
------------------------------------

``signoff run signoff/perm_top.toml -j 8 --record`` on the rebuilt top
(flow files of b6153d3 on the views of 1f776b5, SDC of 1f776b5) failed one
check::

   FAIL  clocks       27 of 30 items passed, 1228 s
         fail port_skew/capture/SS/core_clk: 0.067481 ns (at most 0.05),
         u_spine_merge.g_network[9].u_network.bank[15]_reg/CLK at 0.7202,
         mean 0.6528; 81 of 3433 port registers over
         fail port_skew/capture/TT/core_clk: 0.063409 ns (at most 0.05), ...
         75 of 3433 port registers over
         fail port_skew/capture/FF/core_clk: 0.061567 ns (at most 0.05), ...
         75 of 3433 port registers over
   SIGNOFF FAIL perm_top (not signed off): 28 passed; failed: clocks

With scan_en free and given a core_clk budget, every scan flop that it
reaches is a register on a port path, and the spine's tree spreads them
more than the 5% that sign-off allows. The path itself met its bound:
capture_entry setup +198.3 ps at SS, +734.9 ps at TT and +1,046.3 ps at FF
(worst u_tile3/scan_en), hold +999.7, +1,001.9 and +1,003.5 ps.

The fix: scan_en as an asynchronous input
-----------------------------------------

The tester changes scan_en while scan_clk is stopped, with no timing relation
to core_clk or ring_clk, and each clock controller takes its fall through a
two-stage synchronizer. The top's capture SDC (5c645de, section Capture
entry) now treats it as an asynchronous input, in the form that the resets
have:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Bound
   * - core_clk flops, clock gate test enables and the tiles' scan_en pins
       (through the views' arcs)
     - set_max_delay 2,200 ps from the port, counting the endpoint's clock
       latency
   * - core_clk mux selects (A2, B2)
     - set_max_delay 2,200 ps, ending the path at the pin
   * - ring_clk flops and the ring mux select
     - set_max_delay 10,000 ps, one of the ring controller's three periods
   * - hold
     - set_false_path -hold: the clocks are stopped at each change of
       scan_en, which the testbench checks

The fall reaches the port no later than edge 1 at the core controller's
first stage, which passes the launch pulse at edge 4 (make
capture-entry-proof). Each endpoint then has 3,000 ps, less 30 ps of
uncertainty, from the first stage's clock of edge 1 to its own clock of
edge 4. Since the bound counts the endpoint's clock, 2,200 ps holds that
while the first stage takes its clock less than 770 ps after the core_clk
port. make capture-sync-clock measures that arrival at each corner and fails
at or above the allowance, or on an SDC without the bound (seen to fail with
an allowance of 600 ps, and on an SDC without scan_en_bound).

Two forms were tried before this one:

- 1363511: 2,400 ps with clock latency aside, and the mux data checks kept.
  A data check takes no path from an unclocked input: a session on the
  routed top reported "No paths found" at the spine's core mux selects. With
  latency aside, flat timing would also have held the tiles' flops to the
  view's bound less the tiles' own clock tree, so the two readings would
  have differed.
- The clocked form above, which fails clocks.

``signoff run --early`` on the placed top passes exceptions, constrained
("timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n,
scan_en") and sdc with the final form.

The tile keeps the clocked form. Its own sign-off (bc7f899) gives the same
capture_entry slack as before (setup +263.9 ps at SS, +623.5 at FF; hold
+80.7 and +29.6) and passes clocks. Its budget of 1,800 ps from the tile's
mean register arrival covers the routed top at SS: the first stage takes
its clock 698.6 ps after the core_clk port, the top's repeater tree brings
the fall to u_tile3's pin 1,727 ps after the port, u_tile3's clock pin takes
its clock at 299 ps and the tile's mean arrival is 411 ps after its pin,
which puts the fall 698.6 + 1,727 - 299 - 411 = 1,716 ps after the tile's
mean (flow SPEF and the top sign-off's reports, SS).

On the top's final database with the flow's SPEF at SS, the final form
gives capture_entry +194.2 ps into u_tile3/scan_en and +916.6 ps at the
spine's core mux selects; flat capture timing at SS with the flow's SPEF
passes, with capture_entry +125.4 ps at u_tile3's core mux select, where the
flat session ends the path under the same 2,200 ps.

Hand-off port comparison
------------------------

The hand-off's port comparison now includes scan_en, on core_clk at both
levels (b04c922). Its netlist side carries the views' mux data checks. The
first try failed the top at every corner, the view reading 108.0 ps late
at SS, 276.5 at TT and 373.3 at FF: a data check counts to the same clock
edge, while the view's setup arc counts to the next one, so the netlist
side held the spine's mux selects a cycle earlier than the view. With one
cycle given to the data checks on the netlist side, scan_en agrees within
1.8 ps at the tile and 8.5 ps at the top (SS), and both levels pass at
every corner.

Top sign-off on the final form
------------------------------

A first run at 5c645de started while the tile's own sign-off was still
writing its folder, so the top's levels check found no tile run on the
GDS, and the block power counted no tile::

   FAIL  levels       0 of 1 items passed, 0 s
         fail perm_tile: no run of its own has judged this GDS
   SIGNOFF FAIL perm_top (not signed off): 28 passed; failed: levels

Every other check passed, clocks among them (30 of 30). The run was
repeated once the tile's run had ended.

``signoff run signoff/perm_top.toml -j 12 --record`` on the files of
2e404e8: SIGNOFF PASS, 29 passed (perm_top_signoff_11.txt), clocks 30 of 30,
setup +5.4 ps at SS and hold +2.0 ps at FF as in top run 13, power
97.327 mW. With ``--release`` on the same results (-j 8, its own output
folder): SIGNOFF PASS, 30 passed, the record check among them
(perm_top_release_3.txt).

.. list-table:: capture_entry in the top's sign-off, worst path (perm_top_capture_entry_2.txt)
   :header-rows: 1

   * - Corner
     - Setup
     - Next endpoints
   * - SS
     - +194.2 ps (u_tile3/scan_en)
     - u_tile7 +222.2 ps; spine SE pins from +584.9 ps
   * - TT
     - +545.8 ps
     - u_tile7 +576.3 ps; spine SE pins from +807.6 ps
   * - FF
     - +752.1 ps
     - u_tile7 +782.9 ps; spine SE pins from +945.2 ps

The rebuilt top's layout picture (scripts/layout_picture.tcl on its
6_final.odb) is byte-identical to top run 13's, runs/perm_top_routed.png.

Checks on that run's extraction (e2dc2e2):

- make capture-sync-clock: the core controller's first stage takes its
  clock 698.6 ps after the core_clk port at SS, 512.1 ps at TT and 405.5 ps
  at FF, under the 770 ps allowance at every corner.
- make flat-timing: every mode and corner passes (setup +8.5 ps, hold
  +2.0 ps). In capture, 29,040 tile pins are reached only by the path delay
  from scan_en, and each has a finite slack; capture_entry reads +125.4 ps
  at SS, +511.6 ps at TT and +743.5 ps at FF, at u_tile3's core clock mux
  select, which the flat session ends the path at with no clock credit.
  Without the core_clk bound in the SDC, the same session fails: 26,968
  tile pins unclocked or unconstrained.
- make handoff (0c52f2c): every view written and read back, and the port
  comparison passes at both levels and every corner, scan_en among the
  ports.

Not run
-------

The implementation constraints still launch scan_en on the shift clocks
only, so the flow did not see the capture bound; the layout met it as built.
No hold check is made on scan_en at the top, by design: the testbench checks
that the clocks are stopped at every change.
