Tile run 4: root gate enable, lockup latches and SLVT
=====================================================

Tile run 3 (commit bffc869) missed setup after its tree on two paths and hold
on one scan link::

   op_index[94] -> XNOR2 -> OR4 -> OR5 -> OR4 -> OR5 -> OR4 -> AOI22 -> AND3 -> ctl_fw_match_reg/D   -42.36 ps
   op_valid -> INV -> OA211 -> INV -> u_clocking.u_root_gate.u_cell/ENA                          -33.92 ps
   scan_in[0] (shift_clk, core tree mean 423.9 ps) -> ring_reset_n_reg/SI (ring tree, 509.2 ps)   -98.80 ps (hold)

The root gate sees the clock about 340 ps before the registers, so any logic
between op_valid and its enable costs the whole budget. The hold miss was a
scan link from the core tree into the ring tree, which hold repair cannot pad
because the link started at the scan_in port itself.

Run 4 (commit c547882, build/perm_tile) made four changes:

- op_valid opens the root gate directly instead of through the accept gate.
  A valid operand held against a low op_ready only keeps the clock running.
- Each chain puts the ring tree's flops last, behind one DLLx1 lockup latch
  clocked by the last core flop's clock. Chain 0 got one latch, chain 1 none::

     Scan stitch: chain 0, 1786 flops, 1 lockup latches, 6067 um between flops
     Scan stitch: chain 1, 1783 flops, 0 lockup latches, 7521 um between flops

- A scan input that meets its first SI directly gets a buffer.
- SLVT cells are allowed. The extra dont-use list meant to keep SLVT out of
  synthesis never reached yosys (the first DONT_USE_CELLS on make's command
  line wins), so synthesis mapped 4,635 of 21,006 cells to SLVT, and 3,602 of
  20,644 (17.4%) remained after placement. The make targets now say so.

.. list-table::
   :header-rows: 1

   * - Stage (SS, func)
     - Run 3 WNS / hold WNS (ps)
     - Run 4 WNS / hold WNS (ps)
   * - After placement repair
     - -12.4 / not read
     - +3.1 / not read
   * - After the tree and repair
     - -42.4 / -98.8
     - +2.5 / -0.8 against the 10 ps margin
   * - After global route repair
     - -49.1 / -97.5
     - +0.3 / +6.0 against the 10 ps margin
   * - Global route overflow
     - 0
     - 0

Hold repair after the tree found 1,238 failing endpoints and added 4.5% of
cell area in buffers. The detailed route of run 4 is recorded in
perm_tile_route_1.rst.
