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

The insertion delay of core_clk on the routed top (run 10, with the sign-off
extraction, midway between early and late) is given below. The tiles' port
registers are reached at their core_clk pin arrival plus the insertion of
the tile's timing view (370.6 ps at SS, 217.8 ps at FF).

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - The top's own port registers
     - 685.2 ps
     - 397.6 ps
   * - The spine's 27 register groups, means
     - 648.0 to 697.8 ps
     - 365.6 to 431.8 ps
   * - The tiles' registers
     - 664.7 to 737.8 ps
     - 381.7 to 439.0 ps

In this run the tiles' registers spread by 73 ps at SS. Those of u_tile3,
u_tile6 and u_tile7 arrive about 52 ps after the top's own port registers,
so the slices at groups 3, 6 and 7 see the latest edge. The block is not
signed off at these figures (see the README). The insertion of ring_clk and
of the shift clocks was not measured.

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
MODE again if you want full-width mode, and write the prefetch vectors again
before you start a prefetch. After a ring reset alone, send again any frame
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
test_mode and scan_en only while scan_clk is stopped, because the top's
implementation constraints give their paths four cycles of the capturing
clock:

1. Hold scan_clk low and raise test_mode. Raise scan_en at least 4 ring_clk
   cycles later. Raised together, scan_en can switch the tiles' clock muxes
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

Outside shift mode the scan ports carry no data, because scan_en is low and
no flop takes its scan input. The block's func and capture constraints still
give them a core_clk budget of 100 ps each way, so that every port is timed,
and you need not time them in those modes.
The chain lengths are given in the scan chain description that scan insertion
writes.
