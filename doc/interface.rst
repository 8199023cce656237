Darningo-PERM interface guide
=============================

Darningo-PERM permutes a vector of 128 lanes of 16 bits. Each of the eight
lane groups has its own operand port and result port, and a permute is a
gather: result lane ``d`` receives the operand element that its repaired index
names. You program the block through an 8-bit configuration ring. This guide
gives what you see at the ports of ``perm_top``, which is what a testbench
checks. The design behind it is in the Darningo-PERM specification.

Cycle counts are in core_clk cycles unless a ring_clk count is named. An edge
is a rising edge of core_clk. ``B`` is the beat count ``16 / SLICE_WIDTH``,
and the figures that depend on it are listed in `Derived figures`_.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 22 46

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - core_clk
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ring_clk
     - in
     - 1
     -
     - Ring clock, 100 MHz, asynchronous to core_clk
   * - scan_clk
     - in
     - 1
     -
     - Shift reference, 400 MHz, used in shift mode only
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ring_rst_n
     - in
     - 1
     - asynchronous
     - Ring reset, active low
   * - op_valid
     - in
     - 8
     - core_clk
     - Bit ``g`` offers an operand on group ``g``
   * - op_ready
     - out
     - 8
     - core_clk
     - Bit ``g`` is driven from a flop in tile ``g``
   * - op_data
     - in
     - 2048
     - core_clk
     - Group ``g`` at ``[256g+255:256g]``, lane ``l`` of it at ``[16l+15:16l]``
   * - op_index
     - in
     - 896
     - core_clk
     - Group ``g`` at ``[112g+111:112g]``, lane ``l`` of it at ``[7l+6:7l]``
   * - res_valid
     - out
     - 8
     - core_clk
     - Bit ``g`` marks a result on group ``g`` for one cycle
   * - res_data
     - out
     - 2048
     - core_clk
     - Laid out as op_data
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - Ring byte
   * - ring_in_frame
     - in
     - 1
     - ring_clk
     - High with the first byte (header) of a frame
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - ring_in_data delayed by 9 ring_clk cycles
   * - ring_out_frame
     - out
     - 1
     - ring_clk
     - ring_in_frame delayed by 9 ring_clk cycles
   * - test_mode
     - in
     - 1
     - static
     - Low in func mode, high in shift and capture
   * - scan_en
     - in
     - 1
     - static
     - High in shift mode
   * - scan_in
     - in
     - 20
     - shift_clk of the chain's group
     - Chain ``2t+k`` is tile ``t`` chain ``k`` (``k`` = 0, 1), chain ``16+g``
       is spine group ``g``
   * - scan_out
     - out
     - 20
     - as scan_in
     - Tied low in the RTL, connected by scan insertion

In the operand and result ports, element ``s = 16g + l`` of the vector is
``op_data[256g + 16l +: 16]``, and the index of lane ``d = 16g + l`` is
``op_index[112g + 7l +: 7]``.

Function
--------

Gather and repair
~~~~~~~~~~~~~~~~~

The result is ``res[d] = op[src[d]]``, where ``src`` is the index vector after
the repair rule. The rule turns any index vector into a permutation:

1. Lanes claim their sources in increasing lane order. A lane whose source is
   already claimed is marked.
2. The k-th marked lane, in increasing lane order, takes the k-th smallest
   source that no lane claimed.

An index vector that is already a permutation passes unchanged. For example,
over four lanes the indices ``(2, 2, 0, 2)`` repair to ``(2, 1, 0, 3)``.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - Partitioned (MODE = 0)
     - Full-width (MODE = 1)
   * - Vector
     - Each group is its own 16-lane vector
     - One 128-lane vector from all eight groups
   * - Index bits used
     - ``[3:0]``, relative to the group, with bits ``[6:4]`` ignored
     - All seven, naming any of the 128 elements
   * - Repair
     - Over the group's 16 lanes
     - Over all 128 lanes
   * - Groups
     - Independent of each other
     - Every group hands over its part of each vector

The block is in partitioned mode after a core reset.

Routes and misses
~~~~~~~~~~~~~~~~~

The block keeps one solved route per group for partitioned mode and one
full-width route for the whole block, each with the index vector it was solved
for (its tag). Tags hold the indices as they arrived, before repair, so a
vector that needed repair matches when it is sent again. A partitioned tag
holds index bits ``[3:0]`` only, so two vectors that differ only in bits
``[6:4]`` share a route.

An operand whose indices equal its route's tag is a hit and runs at full rate.
Any other operand is a miss and waits while the route is solved. A full-width
vector hits only when all eight parts equal their tags. There is no route
after a core reset, so the first operand in each mode misses.

Partitioned operation
---------------------

An operand is accepted at the edge ``E0`` that ends a cycle in which
``op_valid[g]`` and ``op_ready[g]`` are both high. The block samples op_data
and op_index only at that edge, and you can raise or drop op_valid at any
time. Results of one group leave in the order their operands were accepted.
The result port has no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Seen at the ports
   * - Hit, nothing earlier waiting in the group
     - Result register loads at ``E0 + 5``, so res_valid is high and res_data
       valid in the cycle after that edge. Latency exactly 5 cycles.
   * - Stream of hits
     - With no mode change pending, op_ready stays high, so the group accepts
       an operand at every edge (interval 1)
   * - Miss
     - Waits for the group's route to be solved, see `Miss and prefetch
       times`_
   * - Operands behind a miss
     - The group accepts at most one more operand while the miss waits, then
       op_ready stays low until the missing operand has entered the arrays,
       and is high again in the cycle after the edge at which it enters
   * - Hit behind a miss
     - An operand that waited behind a miss and hits enters the input array
       one edge after it, so its result follows the miss's by one cycle.
   * - Another group
     - Unaffected by a miss or a stream in this group

op_ready is a flop. A high op_ready in the cycle that ends at edge ``e``
means that an operand offered in that cycle is accepted at ``e``.

Full-width operation
--------------------

Each group hands over its part of the vector on its own port. The parts of one
vector are the operands accepted on each group since the previous launch. The
block launches the vector at edge ``L``, the first edge after the last part is
accepted at which the route is in place. Every group's result register loads
at ``L + 8 + B``, so all eight res_valid bits rise in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Seen at the ports
   * - Hit, all parts accepted at one edge ``E0``
     - ``L = E0 + 1`` and the results load at ``E0 + 9 + B``. Latency exactly
       ``9 + B`` cycles (limit ``10 + B``).
   * - Hit, one group late
     - ``L`` is one edge after the late part is accepted. Latency ``9 + B``
       from the late part, and longer for the parts that waited.
   * - Sustained stream of hits
     - One vector every ``B`` cycles (interval ``B``)
   * - Miss
     - Waits for the full-width route to be solved, see `Miss and prefetch
       times`_

op_ready in full-width mode follows three rules, where ``L_last`` is the most
recent launch edge:

1. A group that holds a part of a vector that has not launched has op_ready
   low.
2. No group accepts at an edge before ``L_last + B - 1``. This pacing keeps
   every group within one vector of the others.
3. With no mode change pending, op_ready of every group that holds no waiting
   part is high in the cycle that ends at ``L_last + B - 1`` and stays high
   until that group's next part is accepted.

For example, at ``B = 4`` a vector launched at edge 10 lets every group accept
its next part at edge 13, and that vector launches at edge 14. A group that is
late only delays the launch, and after the launch all groups restart in the
same cycle. Before the first launch after a reset or a mode change, rule 2
does not apply, and rule 3 holds from the cycle after the mode applies.

A vector waits for all eight parts for as long as that takes. Only a core reset
clears a vector whose parts never all arrive.

Mode change
-----------

You change the mode by writing MODE through the ring. A write of the mode
already applied has no effect. Let ``T`` be the ring_clk edge that enters the
MODE frame's last byte at ring_in. When the block is empty at ``T``, every
operand offered later than 10 ring_clk cycles plus 16 core_clk cycles after
``T`` is either refused (op_ready low) or handled in the new mode. The block
is empty when no accepted operand is still without its result, no full-width
vector is partly handed over, and no solve (partitioned miss, full-width miss
or prefetch) is in progress. When the block is not empty, the bound grows by
the core_clk cycles from ``T`` until it is.

Between ``T`` and that bound you must offer no operand except the parts still
owed of a full-width vector that is partly handed over. The block behaves as
follows while the change waits:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State when the change is seen
     - Outcome
   * - Partitioned, operands in flight
     - op_ready falls on every group. Operands already accepted, including
       misses still being solved, complete in partitioned mode.
   * - Full-width, some groups hold parts of an unlaunched vector
     - Groups that still owe their part keep op_ready high (paced as above)
       and the others hold it low. The vector completes, launches and
       delivers in full-width mode, then every op_ready stays low.
   * - Full-width, no vector partly handed over
     - Every op_ready falls. Launched vectors deliver in full-width mode.
   * - A prefetch solve in progress
     - The solve completes before the new mode applies.

Once the block is empty the new mode applies, and op_ready rises from the next
cycle on under the new mode's rules. If two MODE writes load before the first
applies, the value loaded last governs and the earlier one may never apply.

Prefetch
--------

You can solve a full-width route ahead of use while the block runs in
partitioned mode:

1. Write PREFETCH in each of the eight tiles with that group's part of the
   full-width index vector.
2. Write PREFETCH_START in the spine with bit 0 set.
3. Change to full-width mode when you need it.

The solve starts when the command and all eight new vectors have crossed into
core_clk, the block is in partitioned mode with no mode change pending, and no
other full-width solve is in progress. Partitioned traffic continues during the
solve. When it completes, the full-width route and all eight tags hold the
prefetched vector, so a full-width vector with those indices hits.

Because the spine's node is last on the ring, you can send PREFETCH_START
straight after the last tile frame. A command that finds a tile without a new
vector waits until that tile is written. A command written in full-width mode
waits until partitioned mode applies. A second command that arrives while one
is waiting merges with it. After a solve, a further command waits for eight
new vectors.

Miss and prefetch times
-----------------------

The counts below follow from the block's schedule, which the specification
derives. A miss latency counts from the edge that accepts the operand, or the
last part of a full-width vector. ``T`` is the edge that enters
PREFETCH_START's last byte at ring_in, with all eight tile vectors already
loaded.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Formula (core_clk cycles)
     - SLICE_WIDTH = 2, as built
   * - Partitioned miss latency
     - ``TILE_SOLVE_CYCLES + 8``
     - 56
   * - Full-width miss latency
     - ``2 TILE_SOLVE_CYCLES + ROUTER_CYCLES + INDEX_BEATS + COLOUR_BEATS +
       B + 20``
     - 1,332
   * - Prefetch complete
     - at most 10 ring_clk cycles after ``T`` plus ``2 TILE_SOLVE_CYCLES +
       ROUTER_CYCLES + INDEX_BEATS + COLOUR_BEATS + 26``
     - 1,330 plus 10 ring_clk

The latencies hold when the solver or router is free when the miss is seen.
A partitioned miss also waits for the permutes ahead of it to leave the input
array, because the bank must not change under them. A miss gives its result
56 cycles after its acceptance, or 58 cycles after the edge at which the
group's previous operand enters the input array, whichever is later. An
operand that did not wait enters the input array one edge after its
acceptance, so a miss accepted one edge after such an operand has a latency of
58, and one accepted two edges after it 57.
Each partitioned solve that a tile runs ahead of a prefetch adds at most
``TILE_SOLVE_CYCLES + 2`` cycles to the prefetch time, and at most two can run
ahead of it in each tile (see `Where requests meet`_).
A command that waits completes within ``2 TILE_SOLVE_CYCLES + ROUTER_CYCLES +
INDEX_BEATS + COLOUR_BEATS + 26`` core_clk cycles after the edge at which its
last condition is met, plus the partitioned solves that run ahead of it.

Derived figures
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SLICE_WIDTH = 2
     - SLICE_WIDTH = 4
     - SLICE_WIDTH = 8
   * - ``B``, beats per element
     - 8
     - 4
     - 2
   * - Full-width latency ``9 + B`` (limit ``10 + B``)
     - 17
     - 13
     - 11
   * - Full-width interval ``B``
     - 8
     - 4
     - 2
   * - INDEX_BEATS, ``ceil(112 / 16W)``
     - 4
     - 2
     - 1
   * - COLOUR_BEATS, ``ceil(128 / 16W)``
     - 4
     - 2
     - 1
   * - Full-width miss latency
     - 1,332
     - 1,324
     - 1,320

The partitioned latency is 5 and its interval 1 at every width.
TILE_SOLVE_CYCLES is 48 and ROUTER_CYCLES is 1,200.

Configuration ring
------------------

Frames
~~~~~~

The ring carries one byte per ring_clk cycle. A frame is a header byte with
ring_in_frame high, followed by its data bytes with ring_in_frame low.

.. list-table:: Header byte
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[7:4]``
     - Node: 0 to 7 for tile 0 to 7, 8 for the spine. Frames to 9 to 15
       reach no node.
   * - ``[3:0]``
     - Register within the node

A frame completes at the edge at which its node captures its last data byte.
Bytes after that and before the next header are ignored. A header that arrives
before a frame completes abandons that frame, which writes nothing. A frame to
a register that the node lacks is ignored.

Every node forwards every byte and frame bit unchanged, one ring_clk cycle
later, so ring_out is ring_in delayed by 9 ring_clk cycles. The nodes are
passed in this order, and a byte that enters ring_in at edge ``r`` reaches the
node at position ``p`` at edge ``r + p``:

=========  ==  ==  ==  ==  ==  ==  ==  ==  =====
Position   0   1   2   3   4   5   6   7   8
Node       t0  t1  t2  t3  t7  t6  t5  t4  spine
=========  ==  ==  ==  ==  ==  ==  ==  ==  =====

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 10 48

   * - Node
     - Register
     - Name
     - Data bytes
     - Content
   * - tile ``t``
     - 0
     - PREFETCH
     - 14
     - Byte ``k`` is bits ``[8k+7:8k]`` of the 112-bit full-width index
       vector of group ``t``, laid out as op_index (lane ``l`` at
       ``[7l+6:7l]``)
   * - spine
     - 0
     - MODE
     - 1
     - Bit 0 is 1 for full-width and 0 for partitioned. Write bits 7:1 as 0,
       which the spine ignores.
   * - spine
     - 1
     - PREFETCH_START
     - 1
     - Bit 0 set requests a prefetch solve. A write with bit 0 clear does
       nothing, but it still occupies the spine's crossing.

The registers are write-only. The state that they drive is kept in core_clk:

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - State
     - After core reset
     - Set and cleared
   * - Applied mode
     - partitioned
     - Follows MODE as described in `Mode change`_
   * - Prefetch vector loaded, per tile
     - clear
     - Set when a PREFETCH write crosses into core_clk, cleared when the
       prefetch solve takes that vector
   * - Prefetch command
     - clear
     - Set by PREFETCH_START, cleared when the solve starts
   * - Routes and tags
     - none valid
     - Written by each solve

Frame spacing
~~~~~~~~~~~~~

Each node passes its frames into core_clk through its own handshake. Two
frames to one node are both delivered, in order, when their last data bytes
enter ring_in at least 8 ring_clk cycles apart. At a closer spacing the later
frame may be lost, and the earlier one never is. Frames to different nodes
need no spacing. A tile frame is 15 bytes long, so the rule binds in practice
between spine frames (MODE and PREFETCH_START share the spine's handshake).

A frame is delivered into core_clk within 10 ring_clk cycles plus 16 core_clk
cycles after its last byte enters ring_in. This holds only while core reset is
released (see `Resets`_).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Partitioned miss and a prefetch's full-width bank solve in one tile's
       solver
     - A solve that has started always completes. When the solver becomes free
       with both waiting, the partitioned miss goes first. A bank solve is
       never delayed by more than one partitioned solve, so a prefetch waits
       for at most two in each tile. A partitioned miss that finds a bank
       solve running waits for it, which adds at most
       ``TILE_SOLVE_CYCLES + 2`` cycles to its latency.
   * - Prefetch and full-width miss
     - They never overlap. A prefetch starts only in partitioned mode, a
       full-width miss arises only in full-width mode, and a mode change
       applies only when no solve is in progress.
   * - Prefetch and partitioned traffic
     - Partitioned hits continue at full rate during the whole prefetch
   * - Mode change and traffic
     - See `Mode change`_. Accepted operands always complete in the mode in
       which they were accepted.
   * - Mode change and a waiting prefetch command
     - The command waits while the change is pending and starts once
       partitioned mode applies
   * - Late groups in full-width mode
     - The vector waits. The other groups hold their parts and accept nothing
       more until the launch, then all groups restart in the same cycle.
   * - Duplicate indices
     - Repaired by the rule in `Gather and repair`_. Resending the same
       vector hits.
   * - Two frames to one node
     - See `Frame spacing`_. When both are delivered, the later one governs.
   * - Two MODE writes before the first applies
     - The value loaded last governs
   * - PREFETCH written to a tile during its index transfer
     - The solve uses the vector held when the transfer was requested. The new
       vector is kept for the next prefetch and leaves the tile's loaded flag
       set.
   * - Results of different groups in one cycle
     - Independent, with no order between groups in partitioned mode

Resets
------

core_rst_n and ring_rst_n are asynchronous and active low. You can assert them
in any order and at any time, together or alone.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Reset
     - Minimum low time in core_clk
     - Minimum low time in ring_clk
     - Note
   * - core_rst_n
     - 8 cycles
     - none
     - Clears no ring_clk state, so it needs no ring_clk edge
   * - ring_rst_n
     - no extra condition
     - 4 cycles
     - core_clk must run meanwhile, which it does in func mode
   * - both
     - 8 cycles
     - 4 cycles for ring_rst_n, and core_rst_n stays low until at least 6
       ring_clk cycles after ring_rst_n falls
     - At power-up the ring side of each crossing holds no known value until
       ring reset reaches it, 5 ring_clk edges after ring_rst_n falls. The
       core side must not sample it before then. Release order is free.

.. list-table:: What each reset clears
   :header-rows: 1
   :widths: 18 46 36

   * - Reset
     - Clears
     - Keeps
   * - core_rst_n
     - Every core_clk register: skid buffers, operand registers, pipelines,
       result valid, solvers and router, route valid flags and tags, the
       applied mode (back to partitioned), a pending mode change, the
       prefetch loaded flags and command, and the core side of every ring
       crossing
     - Ring nodes and their held frames
   * - ring_rst_n
     - Every ring node: frame assembly, the crossing request and ring_out
       (bytes 0, frame 0)
     - Every core_clk register and the data held in each crossing

Core reset
~~~~~~~~~~

The reset takes effect in the tiles within 8 core_clk edges after core_rst_n
falls. From the eighth edge on, op_ready and res_valid are low until the block
leaves reset. An operand whose result has not appeared by then is dropped and
produces no result, and every result that does appear is correct and in
order. op_ready rises no later than the eighth core_clk edge after core_rst_n
rises, and the first operand accepted then completes normally (as a miss,
because no route is valid).

A frame that completes at its node while core reset is asserted waits in that
node's crossing and is loaded within 16 core_clk cycles after core_rst_n
rises. When the kept frame is MODE, the change applies as in `Mode change`_,
with a bound of 32 core_clk cycles after core_rst_n rises, grown by the time
until the block is empty. A later frame to the same node during the reset is
lost, because the handshake cannot complete.

A frame also waits after it is loaded until its handshake has ended. A core
reset that falls less than 12 ring_clk cycles after a frame's last byte
entered ring_in can therefore load that frame again after the reset, and the
block then comes out of the reset in the mode that such a MODE frame wrote.
After a core reset you must write MODE with the mode that you want, and write
the prefetch vectors again before a PREFETCH_START.

Ring reset
~~~~~~~~~~

The reset takes effect within 8 ring_clk edges after ring_rst_n falls. A
frame that completes at its node by the second ring_clk edge after the fall is
delivered, one that completes at the eighth edge or later is lost, and one in
between may be either. A frame whose header enters ring_in at the eighth
ring_clk edge after ring_rst_n rises, or later, is received normally. Bytes
entering earlier may be ignored.

ring_out equals ring_in delayed by 9 ring_clk cycles at all times, except from
the fall of ring_rst_n until 17 ring_clk cycles after its rise. In that window
each ring_out byte is either the delayed byte or zero with ring_out_frame low.

A ring reset never causes a register write. Core-side state, including the
applied mode and the routes, is kept.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the flops
   * - func
     - 0
     - 0
     - core_clk and ring_clk
   * - shift
     - 1
     - 1
     - shift_clk0 to shift_clk3, each one in four scan_clk pulses
   * - capture
     - 1
     - 0
     - Exactly two core_clk pulses and one ring_clk pulse after scan_en falls

Shift group ``g`` contains tiles ``g`` and ``g + 4`` (chains ``2g``,
``2g + 1``, ``2g + 8`` and ``2g + 9``) and spine chain ``16 + g``. The first
scan_clk pulse after test_mode rises clocks group 0, the next group 1, and so
on, so shift_clk ``g`` rises ``2.5g`` ns after shift_clk0. Apply scan_clk
pulses in multiples of four, and time each chain's scan_in and scan_out
against its own group's shift clock.

In capture mode the block waits for the fall of scan_en to settle, passes two
core_clk pulses (launch and capture) and one ring_clk pulse, and then stops
both clocks until scan_en rises and falls again. The chain lengths are given in
the scan chain description that scan insertion writes.
