Top run 12: the closing ECO on run 11's routed top
==================================================

Run 11 (perm_top_route_7.rst) ended SIGNOFF FAIL on three misses: setup
-15.9 ps at SS on 8 beat paths from the merge router into the merge stage,
hold -9.7 ps at FF on 3 lane inputs of u_tile0 and u_tile4, and 0.341 ns of
slew on clone_1_clock_gate_8/SE. Run 12 is run 11's routed top after its
clock and hold stage (5_3_clock.odb, flow files of 90550e3 up to that stage),
taken through the new closing stage of make top-eco (flow/top/eco_close.tcl,
f838432) and the finishing stages to GDS at 14 threads.

Causes
------

The beat paths start at u_spine_router.g_group[0].g_beats.u_beat.address[1]_reg,
whose net the placement's repair buffered as a chain of 33 SLVT buffers
along the spine (about 610 ps at SS), and end at beat_in_data registers of the
merge stage. Their clocks come from two gates at opposite ends of the spine:
the router's gate reached the launch register at 686.7 ps and the merge gate
the capture register at 571.9 ps at SS, with the late and early derates. Both
gates' groups are padded to one mean, but each group's registers spread by
about 56 ps, and these paths meet the latest of one and the earliest of the
other. The merge registers' own outputs had 600 ps and more of setup slack.

The slew pin lay 157 um from its driver, wire18470 (BUFx16f, SLVT already),
on a net with no other load: no size of the driver mends the wire's own
resistance.

The hold misses are the narrow windows of DR-30. u_tile0's op_valid had 32.4
ps of setup at SS and -10.6 ps of hold at FF in the stage's session. A buffer
that drives the pin's large load costs about 2 ps of setup for each ps of
hold, so the clock and hold stage's BUFx2 at LVT (about 25 ps at SS for 14
ps at FF, as it assumes) could not be placed within its 8 ps setup guard.

Fix
---

flow/top/eco_close.tcl runs after the tile's SLVT swap session (which made
the same 152 swaps and 1 slew swap as in run 11) and adds cells only where
it times them first:

- 12 merge registers that still missed setup, or came within 4 ps of it,
  get 13 BUFx2 at RVT ahead of their clock pins (about 22 ps at SS each;
  beat_in_data[183]_reg took two, in two rounds). The six whose scan input
  then fell below 8 ps of hold get a BUFx2 at LVT ahead of it;
- net18469 gets a BUFx4f at LVT midway between wire18470 and the pin;
- 10 tile pins within 1 ps of hold get a buffer chain chosen from nine, the
  one that leaves the most margin on both sides (u_tile0/op_valid: BUFx2 at
  LVT then BUFx4f at SLVT, hold -10.6 to +1.5 ps and setup 32.4 to 6.2 ps).

In the session, setup went from -16.8 ps to +3.3 ps and hold from -10.6 ps to
+1.5 ps. eco_apply.tcl made the 153 swaps and 30 netlist edits (35 cells)
and routed all 41,231 nets again on the kept placement: 0 violations after 7
iterations (13,682, 2,487, 1,786, 73, 1, 1, 0), 41 minutes at 14 threads.

A first start of the stage, with a 2 ps hold margin and the first chain that
met it, found no chain for u_tile0/op_valid and was stopped in its detailed
route; the margin is 1 ps since f838432, because sign-off read run 11's worst
hold 0.9 ps kinder than this session.

Sign-off
--------

The first sign-off run (``-j 6 --record``, perm_top_signoff_9_first.txt)
started while run 11's two pending rows were still in signoff/pending. Both
items passed, and each row alone failed its check ("nothing fails under the
pending row ... remove the row"); every other check passed. With the rows
removed, ``signoff run signoff/perm_top.toml -j 5 --record`` gave
(perm_top_signoff_9.txt)::

   SIGNOFF PASS perm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 11 (975d13c)
     - Run 12 (f838432)
   * - Setup at SS, func and capture
     - -15.9 ps, 8 endpoints (-81.6 ps in all), address[1]_reg into
       beat_in_data[183]_reg
     - +1.1 ps, op_valid[4] into u_tile4; the beat paths +6.0 ps and more
       (beat_in_data[179]_reg)
   * - Hold, func and capture
     - -9.7 ps at FF, 3 endpoints, op_valid[0] and op_index[105] into
       u_tile0, op_index[553] into u_tile4
     - +2.6 ps at FF, op_valid[3] into u_tile3; +3.0 ps at TT, +5.4 ps at SS
   * - Hold, shift
     - met
     - +6.3 ps at FF, +3.0 ps at TT, +5.4 ps at SS
   * - Slew
     - 0.341 ns at SS on clone_1_clock_gate_8/SE; electrical fails
     - worst pin 0.264 ns at SS; electrical passes
   * - Power, test=peak, TT
     - 97.69 mW
     - 97.69 mW
   * - Static IR drop
     - VDD 0.77%, VSS 0.70%
     - VDD 0.77%, VSS 0.70%
   * - Verdict
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF PASS, 29 passed

Flat timing (make flat-timing on this run's SPEF, flow/flat.mk): setup
passes in every mode (+4.9 ps at SS, run 11 -15.9 ps). Hold fails by 1.0 ps
at FF in func and capture (op_index[97] into u_tile0's operand buffer, and
u_tile1's beat_out_data[30] into the spine router; -5.7 ps in all) and by
16.8 ps at SS, 15.7 ps at TT and 15.9 ps at FF in shift (op_index[893] into
u_tile7, op_index[410] into u_tile3), where the tile's port buffers sit far
from their pins and its views count that wire twice (run 11: -11.9 ps in
func, -18.3 ps in shift).

The routed top of run 12 is in perm_top_routed_12.png.
