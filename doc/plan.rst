Darningo-PERM specification
===========================

Darningo-PERM is the vector permute unit of a baseband DSP. It permutes a
vector of 128 lanes of 16 bits (2,048 bits), either as eight independent
16-lane groups, one for each hart, or as one full-width vector. The network is
a 128-input Benes network built as a three-stage Clos network C(16, 16, 8).
Eight identical tiles (``perm_tile``) hold the ingress and egress switches of
one lane group each. The top level (``perm_top``) holds the sixteen middle
networks, the merge router and the configuration ring's last node in a spine
between the two rows of tiles. The block is built in ASAP7 at 1.0 GHz, with an
estimated 186,000 placed cells (about 21,000 in each tile and 18,000 in the
spine) and no SRAMs or macros. Switch settings are held in flops.

What you see at the ports and registers is specified in the Darningo-PERM
interface guide, which also gives the gather, the repair rule and every
outcome where requests meet. This document describes how the block produces
that behaviour.

Parameters
----------

The package ``perm_pkg`` holds the constants. Every width that depends on the
merge slice width is written from them, so the block builds and passes its
bench at SLICE_WIDTH = 2, 4 and 8.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Constant
     - Value as built
     - Rule
   * - SLICE_WIDTH (``W``)
     - 2
     - 2, 4 or 8. Bits of each element that one middle network carries per
       beat.
   * - BEATS (``B``)
     - 8
     - ``16 / W``
   * - BEAT_BITS
     - 32
     - ``16 W``, the width of a beat link in each direction
   * - INDEX_BEATS
     - 4
     - ``ceil(112 / 16W)``
   * - COLOUR_BEATS
     - 4
     - ``ceil(128 / 16W)``
   * - TILE_SOLVE_CYCLES
     - 48
     - Tile solver, start to done, for every input
   * - ROUTER_CYCLES
     - 1,200
     - Merge router, last index beat to first colour beat, for every input
   * - TILE_CHAINS, SPINE_CHAINS
     - 2, 4
     - Scan chains per tile and in the spine

W was planned at 4 and is set once, after the first synthesis, to the value
that brings the block nearest 186,000 cells. Nothing is added or removed to
reach a count. The first synthesis gave these counts (tile with the flow's
script, spine with a plain Yosys mapping and the tiles as black boxes):

.. list-table::
   :header-rows: 1

   * - W
     - Tile
     - Spine
     - Block
   * - 2
     - 20,993
     - 18,361
     - 186,305
   * - 4
     - 21,078
     - 22,183
     - 190,807
   * - 8
     - 21,288
     - 28,825
     - 199,129

W = 2 comes nearest, so the block is built at W = 2. A full-width permute then
takes 8 beats, its latency is 17 cycles (limit 18) and the block accepts one
every 8 cycles.

Benes convention
----------------

The tile arrays, the middle networks, the solvers and the reference model
share one numbering. B(N), with ``N = 2^n``, has ``2n - 1`` stages
(``s = 0 .. 2n - 2``) of ``N/2`` switches (``k = 0 .. N/2 - 1``), and switch
``k`` of stage ``s`` is setting bit ``s (N/2) + k``. A setting of 0 is
straight and 1 is cross. All switches straight is the identity.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part of B(N)
     - Rule
   * - B(2)
     - One switch. Straight gives ``out[0] = in[0]``, ``out[1] = in[1]``, and
       cross swaps them.
   * - Input stage ``s = 0``
     - Switch ``k`` takes ``in[2k]`` and ``in[2k+1]``. Straight sends
       ``in[2k]`` to input ``k`` of the upper subnetwork and ``in[2k+1]`` to
       input ``k`` of the lower one. Cross swaps them.
   * - Upper subnetwork
     - A B(N/2) whose switch ``k'`` of stage ``s'`` is bit
       ``(s'+1)(N/2) + k'``
   * - Lower subnetwork
     - A B(N/2) whose switch ``k'`` of stage ``s'`` is bit
       ``(s'+1)(N/2) + N/4 + k'``
   * - Output stage ``s = 2n - 2``
     - Switch ``k`` drives ``out[2k]`` and ``out[2k+1]`` from upper output
       ``U[k]`` and lower output ``L[k]``. Straight gives ``out[2k] = U[k]``,
       ``out[2k+1] = L[k]``, and cross swaps them.

The subnetwork rules apply recursively and give a flat index at every depth.
For example, bit 6 of B(8) is stage 1, switch 2, which is the first input
switch of the lower B(4). Setting only that bit maps inputs 0 to 7 to
``(0, 3, 2, 1, 4, 5, 6, 7)``.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 52

   * - Network
     - Stages
     - Bits
     - Pipeline
   * - Tile array, B(16)
     - 7
     - 56
     - Stages 0 to 3 in the first cycle, 4 to 6 in the second
   * - Middle network, B(8)
     - 5
     - 20
     - Stages 0 to 2 in the first cycle, 3 and 4 in the second

Three-stage network
-------------------

In partitioned mode the input array of tile ``g`` performs the group's repaired
gather and the output array passes straight through.

In full-width mode element ``s`` travels from ingress tile ``s/16`` through one
middle network to egress tile ``d/16`` of the lane ``d`` that receives it. The
merge router gives every element a colour ``c(s)`` from 0 to 15, so that every
tile sends exactly one element of each colour and receives exactly one. Colour
``m`` is middle network ``m``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Gather that it performs
   * - Ingress input array of tile ``t``
     - Port ``p`` takes lane ``l`` where ``c(16t + l) = p``
   * - Middle network ``m``
     - Output ``u`` takes input ``t`` for the element of colour ``m`` that
       goes from tile ``t`` to tile ``u``
   * - Egress output array of tile ``u``
     - Lane ``l`` takes port ``c(src[16u + l])``

Each middle network carries W-bit slices of its eight elements over ``B``
beats. In beat ``b`` a tile drives ``beat_out_data[mW +: W]`` with bits
``[bW +: W]`` of the element at its port ``m``. Middle network ``m`` takes
input ``t`` from bits ``[mW +: W]`` of tile ``t``'s beat and drives output
``u`` onto bits ``[mW +: W]`` of tile ``u``'s ``beat_in_data``.

Routes and banks
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Bank
     - Place
     - Bits
     - Tag
   * - Partitioned input array
     - tile
     - 56
     - 16 x 4 bits, with a valid flag
   * - Full-width input array
     - tile
     - 56
     - The tile's 16 x 7 bits, shared by both full-width banks
   * - Full-width output array
     - tile
     - 56
     - shared with the line above
   * - Middle networks
     - spine
     - 16 x 20
     - the whole-block route valid flag

A tile's own full-width tag cannot tell whether the block holds a matching
solution, because one colouring covers all 128 elements. The spine therefore
keeps one route valid flag. It is cleared when any full-width solve starts and
set only when the middle banks and all sixteen full-width tile banks hold the
new solution. A full-width vector launches only while the flag is set and all
eight tiles match their tags.

A bank is written only when no permute that uses it remains in the arrays. A
partitioned solve writes its bank about 50 cycles after the miss is seen, long
after earlier operands have left the input array. A full-width solve starts
only when every launched vector has been delivered.

Tile route solver
~~~~~~~~~~~~~~~~~

Each tile has one route solver (``perm_route_solver``). It runs the looping
algorithm on B(16), one step per cycle. A step is an index lookup, with the
partner's inverse lookup, and a search for the next open switch, and it is the
tile's critical path. The solver has two uses:

* a partitioned miss, on the group's 4-bit indices (gather form, repaired
  first)
* the two full-width banks after a colour transfer, the input bank from the
  source colours (scatter form) and the output bank from the destination
  colours (gather form)

A solve takes exactly TILE_SOLVE_CYCLES = 48 cycles from the start edge to
done, for every input. The solver holds the source vector as a 16 x 16
one-hot matrix whose transpose is the inverse, so no inverse table is kept.
Each looping step sets one input switch and one output switch, and the search
for the next open switch is part of the step, so a level takes 8 steps
whatever its loops look like. The subnetworks of one level are solved in
turn by the same step logic.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Phase
     - Cycles
   * - Claims for all 16 lanes at once (marks repeated lanes and lists the
       unclaimed sources)
     - 1
   * - Fill, one marked lane a cycle (at most 15 lanes can be marked)
     - 15
   * - Looping on stages 0 and 6
     - 8
   * - Split into the two B(8)
     - 1
   * - Looping on stages 1 and 5, both B(8)
     - 8
   * - Split into the four B(4)
     - 1
   * - Looping on stages 2 and 4, all four B(4)
     - 8
   * - Middle stage 3, set from each pair's first lane
     - 1
   * - Wait
     - 4
   * - Done
     - 1
   * - Total
     - 48

In scatter form the vector is loaded transposed. The claims and the fill find
nothing to repair but keep their cycles, so the count is fixed.

A partitioned miss waiting when the solver becomes free goes first, and every
solve runs to completion. A partitioned miss asks for the solver only once the
input array is empty, so that its bank never changes under a permute. The
operand behind a solved miss therefore finds the solver taken by a waiting
full-width bank solve, and a bank solve waits for at most one partitioned
solve.

Merge router
~~~~~~~~~~~~

The merge router (``perm_merge_router``) solves full-width routes in the
spine. It receives each tile's 112 index bits over INDEX_BEATS beats, applies
the repair rule over all 128 lanes with a 128-bit map of claimed sources, and
then runs the looping algorithm on the whole 128-input Benes network. Its
first four levels split the 16-regular bipartite multigraph of ingress and
egress tiles four times, because after four levels each of the sixteen B(8)
subnetworks takes exactly one element from each tile and delivers one to each
tile. The path of an element through those four levels is its colour. The
last two levels and the middle stage are the settings of the sixteen middle
networks. At each level the elements at each switch are paired in lane order,
which is the looping rule of the tile solver.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Phase
     - Rate
   * - Repair, claim pass
     - one lane a cycle, 128 cycles
   * - Repair, pairing of the k-th marked lane with the k-th unclaimed source
     - one lane or one source a cycle, at most 256 cycles
   * - Level 0, 64 switches
     - one walk, two cycles a switch (a forward and an inverse lookup)
   * - Levels 1 to 5, 64 switches each
     - two walks, one in each half, interleaved so that a switch is set every
       cycle
   * - Colour write-out
     - one lane a cycle, 128 cycles
   * - Wait
     - until ``ROUTER_CYCLES``

The phases add up to 128 + 256 + 128 + 5 x 64 + 128 = 960 cycles at most,
plus a few cycles at the start of each level, and the router then waits,
so that colour beat 0 is on ``beat_in_data`` in the cycle after edge
``X + ROUTER_CYCLES`` exactly, where ``X`` is the edge that captures the last
index beat. The router's flops are split about evenly between two scan groups
(``clk_a`` and ``clk_b``).

The colour vector of tile ``t`` holds ``c(16t + l)`` at bits ``[4l+3:4l]``
and ``c(src[16t + l])`` at bits ``[64+4l+3:64+4l]``. Beat ``k`` of an index
or colour transfer carries bits ``[k BEAT_BITS +: BEAT_BITS]``, zero padded.
The block's results do not depend on which valid colouring the router finds,
and the reference model may find a different one.

Pipeline
--------

Each register stage is a rising edge of core_clk, counted from the edge that
accepts the operand (E0).

.. list-table:: Partitioned mode
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register
   * - E0
     - Operand register (head of the skid buffer)
   * - E1
     - Input array, stages 0 to 3
   * - E2
     - Input array, stages 4 to 6
   * - E3
     - Output array, stages 0 to 3, straight
   * - E4
     - Output array, stages 4 to 6, straight
   * - E5
     - Result register and res_valid

.. list-table:: Full-width mode, all parts accepted at E0
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register
   * - E0
     - Operand register. The tile reports presence and tag match from it.
   * - E1
     - Launch edge ``L``. The head is freed and the input array's first
       stage samples it.
   * - E2
     - Input array, stages 4 to 6
   * - E3
     - Serializer loads and beat 0 leaves the tile
   * - E4
     - Middle-network input register
   * - E5
     - Middle network, stages 0 to 2
   * - E6
     - Middle network, stages 3 and 4, and its output register
   * - E7 to E6+B
     - Egress beat register, one beat an edge
   * - E7+B, E8+B
     - Output array, two stages
   * - E9+B
     - Result register and res_valid on all eight groups

The partitioned latency is 5 cycles (limit 5) and the full-width latency
``9 + B`` (limit ``10 + B``). A group accepts one partitioned permute per
cycle, and the block accepts one full-width permute every ``B`` cycles.

Skid buffer and op_ready
~~~~~~~~~~~~~~~~~~~~~~~~

op_ready is a flop, so no combinational path runs from op_valid to op_ready.
The skid buffer has two entries, the head (operand register) and one spare.
While the head holds a miss, the spare can take one more operand, and op_ready
then falls until the head moves on.

Launch and pacing
~~~~~~~~~~~~~~~~~

In full-width mode each tile accepts its own part. The tile reports
``ctl_fw_present`` and ``ctl_fw_match`` from its registered head, and the
spine decides the launch in the cycle after the last acceptance:

::

    launch_now = mode_fw & route_valid & (present & match on all tiles)
                 & (L >= L_last + B)

``ctl_launch`` is combinational in the spine and high in the cycle before the
launch edge ``L``. At ``L`` every head is freed. An acceptance at edge ``e``
is allowed only when ``e >= L_last + B - 1``, and a tile that holds an
unlaunched part gets ``ctl_open`` low unless ``launch_now``. The op_ready flop
of each tile loads ``ctl_open`` together with its local conditions.

This pacing settles three faults of earlier plans:

* No group is ever a vector ahead of another, because no group can accept
  vector ``n + 1`` before vector ``n`` launches. A mode change therefore never
  meets a group that has handed over part of the next vector.
* The interval is ``B`` at every width, including ``W = 8``. The launch is
  decided from registered presence and match, the head frees at the launch
  edge, and the next acceptance comes ``B - 1`` edges later. At ``B = 2`` the
  operand is accepted at E0, launched at E1 and the next one accepted at E2.
* After a late group, all groups restart in the same cycle, so the latency of
  the following vectors is back at ``9 + B`` at once.

Full-width solve
~~~~~~~~~~~~~~~~

The spine starts a full-width solve when all eight tiles are present, the
route valid flag is clear or a tile misses, every launched vector has been
delivered and the router is idle. A prefetch starts the same sequence with
``ctl_index_sel = 1`` when its command and all eight ``ctl_prefetch_loaded``
are seen in partitioned mode with no mode change pending.

.. list-table:: Uncontended full-width miss, all parts accepted at E0
   :header-rows: 1
   :widths: 52 48

   * - Event
     - Edge
   * - ``ctl_index_req`` sampled by the tiles (``R``), one edge after the
       spine registers the miss
     - E0 + 2
   * - Last index beat captured by the spine (``X``), after the tile
       registers the request on its free-running clock
     - ``R + 2 + INDEX_BEATS``
   * - Colour beat 0 on ``beat_in_data`` after (the router's beat passes
       the merge stage's output register)
     - ``X + ROUTER_CYCLES + 1``
   * - Last colour beat captured by the tile
     - ``X + ROUTER_CYCLES + 1 + COLOUR_BEATS``
   * - Input bank solve starts (``S1``), after the tile registers the
       colour vector
     - two edges later
   * - Output bank solve starts (``S2``), one cycle after the first solve's
       done cycle
     - ``S1 + TILE_SOLVE_CYCLES + 2``
   * - Banks and tag written, ``ctl_solve_done``
     - ``S2 + TILE_SOLVE_CYCLES + 1``
   * - Route valid set
     - one edge later
   * - Launch ``L``
     - one edge later
   * - Result register
     - ``L + 8 + B``

A partitioned miss follows a shorter schedule. The solve request is
registered at E1, the solver samples it at E2, done is high after E50, the
bank and tag are written at E51, the operand enters the input array at E52 and
the result register loads at E56. Adding up the steps gives the uncontended
miss costs below, which the testbench checks exactly. The prefetch row allows
10 ring_clk cycles and 16 core_clk cycles for the command to reach the spine
and cross into core_clk.

.. list-table:: Miss costs
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - From the schedule (core_clk cycles)
     - At W = 2
   * - Partitioned miss
     - ``TILE_SOLVE_CYCLES + 8``
     - 56
   * - Full-width miss
     - ``2 TILE_SOLVE_CYCLES + ROUTER_CYCLES + INDEX_BEATS + COLOUR_BEATS +
       B + 20``
     - 1,332
   * - Prefetch, from the command's last ring byte
     - 10 ring_clk cycles plus ``2 TILE_SOLVE_CYCLES + ROUTER_CYCLES +
       INDEX_BEATS + COLOUR_BEATS + 26``
     - 1,330 plus 10 ring_clk

Mode change
-----------

The mode is written through the ring and crosses into core_clk in the spine.
A change is pending while the loaded value differs from the applied mode
(``ctl_mode_fw``). While it is pending, partitioned op_ready is low, and in
full-width mode ``ctl_open`` stays high only on tiles that still owe their
part of a vector that other tiles have handed over. The new mode applies when
every tile reports ``ctl_idle``, the spine's full-width pipeline is empty and
the router is idle. op_ready can rise again from the next cycle on.

The change waits for the router as well as for the tiles. Without that, a
prefetch could still be in the router when full-width operands arrive, and
their miss would ask the router for a second solve. With it, a prefetch and a
full-width miss never overlap.

The bound that the interface guide gives, 10 ring_clk cycles plus 16 core_clk
cycles from the MODE frame's last byte at ring_in when the block is empty,
comes from this path:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - Last byte reaches the spine node (position 8) and completes the frame
     - 8 ring_clk cycles
   * - Crossing loads its held register and raises the request
     - 1 ring_clk cycle
   * - Request seen through the synchronizer on two edges, core register
       loaded, valid pulse
     - at most 6 core_clk cycles
   * - Pending flag, idle check from registered ``ctl_idle``, mode applied,
       the tile's registered copy of the mode, op_ready flops updated
     - at most 7 core_clk cycles

The path takes at most 9 ring_clk cycles and 13 core_clk cycles, inside the
bound. Operands in flight extend it by the time the block takes to drain.

Configuration ring
------------------

The ring carries 8-bit data and a frame strobe on ring_clk. It enters on the
west edge, passes tiles 0 to 3 (north row, west to east), then tiles 7 to 4
(south row, east to west), then the spine's node, and leaves on the west edge.
Each node (``perm_ring_node``) registers and forwards every byte, so the ring
delay is 9 ring_clk cycles. The spine's node is last, so a command written
after the tiles' data always reaches it after that data has reached every
tile.

Each node passes a completed frame into core_clk through one crossing
(``perm_config_crossing``), a held register with a four-phase handshake. The
request is synchronized into core_clk, and the core side loads only after it
has seen the request on two consecutive edges, so a ring reset alone cannot
make a false update. The acknowledge is synchronized back into ring_clk. A
frame that completes while its node's handshake is busy is lost.

.. list-table:: Handshake, from the ring edge that loads the held register
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Worst case
   * - Core loads the held data and raises ack
     - within 6 core_clk cycles, before ring edge 1
   * - Ack through two synchronizer stages, req dropped
     - edge 3, or 4 when the first stage resolves late
   * - Core sees req low and drops ack
     - before edge 5
   * - Ack low through the synchronizer, handshake idle
     - edge 5, or 7 when both synchronizers resolve late

A second frame to the same node whose last byte comes 8 ring_clk cycles after
the first is loaded at edge 8, after the handshake is idle. The crossing must
keep to this schedule at any phase of the two clocks.

The held data changes only when a frame loads it, and a ring reset clears the
request but leaves the data, so a core-side load that races a ring reset
always reads a whole frame.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 18 14 48

   * - Clock
     - Source
     - Frequency
     - Reaches
   * - core_clk
     - port
     - 1.0 GHz
     - every datapath and control register
   * - ring_clk
     - port
     - 100 MHz
     - ring nodes and the ring side of the crossings
   * - scan_clk
     - port
     - 400 MHz
     - the shift clock generator only
   * - shift_clk0 to shift_clk3
     - spine
     - 100 MHz
     - shift group 0 to 3 in shift mode

The three input clocks are asynchronous to each other, and every crossing
between core_clk and ring_clk goes through ``perm_sync``.

Clock structure
~~~~~~~~~~~~~~~

core_clk enters on the north edge in the channel between tiles 1 and 2, drops
straight to the centre of the spine and passes the core clock controller
(``perm_clock_controller``, two pulses). From there a balanced tree reaches
the eight tiles and the spine's registers. The top's tree allows for each
tile's own insertion delay as its timing view gives it. Port budgets count
from the mean clock arrival at the port registers, and those registers must
lie within 50 ps of that mean at every corner, so the operand, result and beat
registers hang directly under the tile's root gate.

The top's tree has one insertion target for core_clk. Every group of spine
registers below one clock gate, clock mux or the port, and every tile's
registers, must reach the same mean arrival at SS, counted midway between
early and late as the port budgets count it. A tile's registers are reached
at its core_clk pin arrival plus the insertion that its timing view gives
(the midpoint of the view's min_clock_tree_path and max_clock_tree_path arcs,
357 ps at SS for the tile of 5ad5a5e). The target is the latest group's
arrival once the tree builder's own delay buffers are taken out, since a
group can be delayed but not sped up, and every other group and tile is
padded up to it with chains of BUFx8 at its gate. At global route the chains
are trimmed toward the tiles' mean on the routed estimate. With all groups at
one mean, a spine register and a tile register see the same clock, so the
tile budgets below and the top's port budgets, which count from the spine's
mean, refer to the same edge.

The routed estimate that the trim reads is not the extracted wire: on run 8
it read u_tile5's pin 50 ps later and u_tile4's 7 ps later than the
extracted top, so u_tile4 ended 60 ps after the spine's mean. The lane inputs
leave each tile a narrow window (their setup slack at SS plus their hold
slack at FF was 29 to 56 ps on run 8), so each tile's clock is set once more
on the routed, extracted top (flow/top/tile_clock.tcl): whole delay cells are
added ahead of its core_clk pin, or the last cells of its chain taken out, to
the count that leaves every path through the tile's pins the most setup room
once its hold is repaired. Hold is then repaired on the routed top by slower
twins where setup is plentiful and by buffers ahead of register data pins and
tile inputs, and the top is routed again on its kept placement
(flow/top/eco_clock.tcl, flow/top/eco_route.tcl).

A last stage closes the routed top (flow/top/eco_close.tcl, make top-eco).
After the SLVT swaps of failing setup paths, it gives each capture register
that still misses setup a buffer ahead of its clock pin, where the register's
own outputs keep their setup slack and its inputs their hold slack, and
buffers the register's scan input where the later clock costs that input its
hold. The registers so delayed are the merge stage's beat_in_data registers,
which capture the merge router's beat address through a long buffered net;
none of them is a port register. A pin over the slew limit far from its
driver gets a buffer midway, and a tile pin still short of hold gets the
buffer chain, among a fixed list, that leaves it the most margin of setup and
hold. Each new cell is timed in the session before it is kept, and the top
is then routed again.

The top's clock tree and every later stage read the tile's final views,
because views from an earlier tile stage estimate the tile's insertion from
unrouted wires, and a tree balanced to them would miss the target on the
routed tile. A trial can place the top on the views of the tile's clock tree
stage while the tile is routed. The abstract LEF of that stage has
obstructions 11 nm narrower at each side than the routed tile's, so a top for
sign-off is placed on the final views, and the flow compares the placed LEF
with the final one before the top's clock tree.

Inside a tile the clock passes a clock mux (``perm_clock_mux``, the controlled
core_clk or the tile's shift_clk, selected by scan_en), then the root clock
gate, which stops the whole tile when it is idle, and stage gates below that.
Only the operand handshake (op_ready and the skid control), the reset register
and the crossing synchronizers run on the ungated clock. The op_ready flop is
itself a port register, so the tree must balance that branch with the gated
port registers to within the same 50 ps. The spine gates its middle networks
and its router in the same way. ring_clk enters on the west edge, passes the
ring clock controller (one pulse) and reaches a ring clock mux in each tile
and in the spine.

Functional clock gates take scan_en as their test enable. They are open in
shift and follow their functional enables in capture, so capture tests every
enable. The four shift clock gates and the controllers' own gates keep their
own enables. Every gate is open while its domain's reset is asserted, so the
synchronous reset reaches every flop.

Test clocks
~~~~~~~~~~~

The controllers pass their clock freely in func mode and stop it in shift
mode. In capture mode, after the fall of scan_en has been synchronized through
three flops in the controller's own free clock, the core controller passes
exactly two pulses (launch and capture) and the ring controller one, and both
stop again until scan_en rises and falls again. The tile clock muxes therefore
switch only while both of their inputs are stopped. The launch pulse comes
three cycles after the controller's first flop takes the fall, so the fall
must reach every scan enable, clock gate test enable and clock mux select
within those three cycles. The capture-mode constraints of both levels time
this bound.

Shift is staggered. scan_clk drives a two-bit counter and four clock gates in
the spine (``perm_shift_clock_gen``), and gate ``g`` passes every fourth
scan_clk pulse, so shift_clk ``g`` is a 100 MHz clock that rises ``2.5g`` ns
after shift_clk0. An on-chip delay line cannot hold a quarter period over the
corners, so the tester supplies scan_clk at 400 MHz and the quarter period
comes from it. The counter's flops are not on a scan chain and are cleared
asynchronously while test_mode is low, so the first scan_clk pulse after
test_mode rises always goes to group 0. The tester applies scan_clk pulses in
multiples of four.

Resets
------

core_rst_n and ring_rst_n are asynchronous and active low. Each is
synchronized in the spine by ``perm_reset_sync`` (the two flops of a
``perm_sync`` and one register) on its own controlled clock and reaches each
tile as a synchronous reset, which the tile registers once more. The ASAP7
scan flops have no asynchronous reset, so every flop uses a synchronous one.

The pipeline delays the pulse but keeps its length, less the one cycle that
the first synchronizer stage can lose. A core reset of 8 core_clk cycles
therefore holds every core flop in reset for at least 7 edges, and a ring reset
of 4 ring_clk cycles holds every ring node for at least 3. One edge with the
clock gate open clears a flop. The other edges let the crossing synchronizers,
which have no reset, flush, and let registered gate enables open. Neither
reset needs an edge of the other clock. The interface guide allows up to 8
edges for a reset to take effect, which covers a deeper pipeline if placement
needs one.

The core side of a crossing is cleared by core reset alone and the ring side
by ring reset alone, and the four-phase handshake recovers from either because
each side waits only for the other side's current level. What each reset
clears, and the timing seen at the ports, are given in the interface guide.

Test and scan
-------------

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
     - shift_clk0 to shift_clk3
   * - capture
     - 1
     - 0
     - two core_clk pulses at 1.0 GHz and one ring_clk pulse

Every flop except those of the shift clock generator and the clock controllers
becomes a mux-D scan flop after synthesis. Chains are stitched by placement
inside each shift group, and their ports are declared in the RTL with outputs
tied low. The scan_in and scan_out ports of a group's chains are timed against
that group's shift_clk as it stands at the port.

.. list-table:: Shift groups
   :header-rows: 1
   :widths: 12 28 30 30

   * - Group
     - Tiles
     - Chains
     - Spine flops
   * - 0
     - 0 and 4
     - 0, 1, 8, 9 and 16
     - router ``clk_a`` half and other units
   * - 1
     - 1 and 5
     - 2, 3, 10, 11 and 17
     - router ``clk_b`` half and other units
   * - 2
     - 2 and 6
     - 4, 5, 12, 13 and 18
     - middle networks and other units
   * - 3
     - 3 and 7
     - 6, 7, 14, 15 and 19
     - middle networks and other units

No more than 30% of the flops may share one shift edge. With a fraction ``f``
of all flops in the tiles, group ``g`` holds ``f/4 + x_g (1 - f)``, where
``x_g`` is its share of the spine's flops. The spine is divided so that every
group stays at or below 27%, which leaves 3 points for the count after scan
insertion. With an even spine split every group holds 25%.

The tile's registers follow from the pipeline. The operand path holds two
368-bit skid entries, the array and result stages five 256-bit registers, the
serializer and deserializer two more and the egress beat register 16W bits.
The banks, tags, prefetch vector and solver add about 700 bits. That is about
3,300 flops, or about 1,650 on each tile chain, so a full load takes about
1,650 shift cycles (16.5 us at 100 MHz). These counts are estimates until the
first synthesis, and the scan chain description written by scan insertion
gives the real lengths.

Partitions and floorplan
------------------------

There are two levels. ``perm_tile`` is hardened once and placed eight times,
in the north row as R0 and in the south row as MX, so that its lane edge
always faces the die edge. ``perm_top`` holds the tiles and the spine logic.
Tiles use M1 to M6, the top M1 to M7, and M8 and M9 carry only power.

::

          north edge: lanes 0-63, west to east, core_clk between tiles 1 and 2
     +------------------------------------------------+
     | port buffer strip                              |
   W | [tile 0]  [tile 1]  |  [tile 2]  [tile 3]  R0  |
   e |  ring   ========= spine: merge stage and =====  |
   s |  scan   ========= router at the centre ======== |
   t | [tile 4]  [tile 5]     [tile 6]  [tile 7]  MX  |
     | port buffer strip                              |
     +------------------------------------------------+
          south edge: lanes 64-127, west to east

Sizes
~~~~~

The sizes below are first estimates. Each is recomputed from its rule after
the first synthesis, which gives the cell counts and areas. At W = 2 the flow
derives these sizes (tile outline by flow/tile/outline.tcl, die and spine by
flow/top/outline.tcl):

.. list-table::
   :header-rows: 1

   * - Item
     - As built at W = 2
     - Set by
   * - Tile outline
     - 82.08 x 72.36 um
     - cell area with flops at their scan size, taps included, at 52%, aspect
       0.88
   * - Channel between tiles
     - 8.208 um
     - the plan's 8 um on the placement grid
   * - Spine height
     - 38.61 um
     - the spine's cell area (2,850 um2 at 21% density across the die); the
       beat wiring alone needs 16.6 um at W = 2, and at 27% (30.24 um) the
       spine's horizontal layers overflowed beside the centre
   * - Port buffer strips
     - 4.05 um
     - 4 um on the row grid
   * - Die
     - 363.3 x 191.4 um, 1.90:1
     - the sum of the above

The first estimates were:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Item
     - First estimate
     - Rule
   * - Tile outline
     - 84 x 74 um
     - Tile cell area divided by the utilization of 0.52. The estimate
       assumes 21,000 cells of 0.154 um² on average (3,230 um² of cells,
       6,220 um² of outline).
   * - Channel between tiles
     - 8 um
     - At most 12 um. It carries only the ring hop between neighbours and,
       between tiles 1 and 2, the core_clk trunk with its buffers.
   * - Spine height
     - 30 um at W = 4
     - Set by the beat wiring, see below
   * - Port buffer strips
     - 4 um each
     - North and south, see below
   * - West and east margins
     - 5 um each
     - Room for the ring, scan and clock pins and their buffers
   * - Die
     - 370 x 186 um
     - Width ``4 x 84 + 3 x 8 + 2 x 5 = 370``. Height
       ``2 x 74 + 30 + 2 x 4 = 186``. Ratio 1.99.

Beside the centre, the four tiles of one half carry ``4 x 2 x 16W`` beat wires
plus about 60 control, reset and test wires (13 ``ctl_*`` wires per tile and a
few others), which is about 570 wires at W = 4. They run east and west on M4
(48 nm track pitch) and M6 (64 nm), which together give 36.5 tracks per um of
spine height. With 52% of those tracks given to the beat wiring, the rest
being taken by the M6 straps and the spine's own wiring, the height is
``570 / (36.5 x 0.52) = 30`` um.

.. list-table:: Spine height by slice width
   :header-rows: 1
   :widths: 25 25 25 25

   * - W
     - Wires beside the centre
     - Spine height
     - Die with 84 x 74 um tiles
   * - 2
     - about 320
     - 17 um
     - 370 x 173 um (2.14)
   * - 4
     - about 570
     - 30 um
     - 370 x 186 um (1.99)
   * - 8
     - about 1,080
     - 57 um
     - 370 x 213 um (1.74)

If W changes, the tile aspect is reshaped to keep the die near 2:1. With tile
width ``w``, height ``h``, area ``A`` and spine height ``S``, a 2:1 die needs
``4w + 34 = 2(2h + S + 8)``, so ``w = h + S/2 - 4.5`` with ``wh = A``. At W = 8
and the same tile area this gives about 92 x 68 um and a die of about
401 x 200 um.

Each lane edge of a tile carries 16 lanes of 16 operand bits, 7 index bits and
16 result bits plus op_valid, op_ready and res_valid, which is 627 pins over
84 um. On M5 (48 nm pitch, 1,750 tracks across the tile) that is one pin in
every 2.8 tracks. Lane pins are in lane order, with each lane's 39 bits
together, and each top-level lane pin lies directly above the tile pin that it
feeds. All other tile pins (about 175 at W = 4) are on the spine edge.

A port buffer strip holds one buffer for each of the 2,508 lane pins on its
edge, which is 7.5 buffers per um of tile width. A BUFx2 is 0.27 um wide, so
one row holds 3.7 per um and the strip needs 2 rows at full density, or about
1.1 um at the utilization of 0.52. The 4 um strip leaves room for the hold
buffers that the fast corner adds on the lane inputs, whose minimum input
delay is zero.

Inside a tile, the operand and result registers lie in a band along the lane
edge, under their pins. The input and output arrays lie in bands below them,
and the serializer, deserializer and beat registers lie in a band along the
spine edge. The solver and the banks sit between the index registers and the
arrays.

In the spine, global placement holds two sets of cells at fixed points and
frees them before detailed placement. The core clock's gates and muxes sit at
the spine's centre, under the core_clk pin. The 23 gates of the full-width
control loop, which lie between every tile's ctl_fw_present and ctl_fw_match
and every tile's ctl_open and ctl_launch, sit on the spine's centre line
midway between the outermost of those pins (x = 196.8 um at W = 2). No
tile's round trip through them is then longer than the one between the two
end tiles, about 294 um of wire, against 455 um when the placer put them
beside tile 1.

Power grid
----------

Each tile has M1 and M2 rails and M5 and M6 straps at a pitch of 5.4 um or
less, with its supply pins on M6. The top adds M7 straps, and M8 and M9 as
nearly solid power layers. Supply comes from bumps on a 50 um grid over the
whole die, with VDD and VSS alternating as a checkerboard. On a 370 x 186 um
die that is 7 columns of 4 rows, 28 sites in all, and every tile lies under
or beside at least one VDD and one VSS bump. The top's IR analysis is fed at
those bump sites on M9.

In the top's own areas, M5 straps run every 2.7 um on free tracks between
the pins, and M6 straps carry them to the M7 mesh. Each port strip gets one
VDD and one VSS M6 strap, and the spine gets VDD and VSS straps alternating
at most 2.7 um apart. Every M6 strap keeps 0.7 um clear of the tile halos,
because pdngen cuts a strap that reaches into a halo back to the channels.
That happened to the north strip's VDD strap in run 5 and left the strip's
cells fed only through their rails (23.4 mV of drop, against 12.6 mV allowed).

The limit is 3% per rail at 1.25 times the peak-workload power. Static drop
scales with current, so that is 2.4% at the peak power. The drops of the two
levels add, and the 2.4% is shared out between them:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Budget at peak power
     - Main contributor
   * - perm_top
     - 1.8%
     - Sparse bumps through M9 and M8 down to the tile pins
   * - perm_tile
     - 0.6%
     - M6 and M5 straps down to the rails. At 5.4 um pitch the drop is
       estimated at 0.1% to 0.2%.

The peak workload is all eight groups permuting random data every cycle while
the router solves a prefetched pattern (bench run ``test=peak``). The same
limit holds in shift mode with random scan data (``test=shift``), where the
staggered shift and the 30% edge share bound the current.

Tile ports
----------

Lane edge: op_valid, op_ready, op_data[255:0], op_index[111:0], res_valid and
res_data[255:0], laid out as one group of the top's ports.

.. list-table:: Spine edge
   :header-rows: 1
   :widths: 26 8 16 50

   * - Port
     - Dir
     - Width
     - Use
   * - core_clk
     - in
     - 1
     - Controlled core clock from the spine's controller
   * - ring_clk
     - in
     - 1
     - Controlled ring clock from the spine
   * - shift_clk
     - in
     - 1
     - shift_clk ``g`` for tiles ``g`` and ``g + 4``
   * - core_rst_n, ring_rst_n
     - in
     - 1 each
     - Synchronous, active low, synchronized and registered in the spine
   * - test_mode, scan_en
     - in
     - 1 each
     -
   * - scan_in, scan_out
     - in, out
     - TILE_CHAINS
     - scan_out tied low in the RTL
   * - tile_id
     - in
     - 3
     - Tied to the tile's number, its ring node address
   * - ring_in_data, ring_in_frame
     - in
     - 8, 1
     - From the previous node
   * - ring_out_data, ring_out_frame
     - out
     - 8, 1
     - To the next node
   * - beat_out_data
     - out
     - BEAT_BITS
     - Data beats and index beats to the spine
   * - beat_in_data
     - in
     - BEAT_BITS
     - Result beats and colour beats from the spine
   * - ctl_fw_present
     - out
     - 1
     - The head holds a full-width part not yet launched
   * - ctl_fw_match
     - out
     - 1
     - That part equals the full-width tag and the full-width banks are
       valid
   * - ctl_idle
     - out
     - 1
     - Nothing in the tile's pipeline, solver idle and no solve request
   * - ctl_prefetch_loaded
     - out
     - 1
     - A new prefetch vector has crossed into core_clk and not been sent
   * - ctl_index_valid
     - out
     - 1
     - beat_out_data carries an index beat
   * - ctl_solve_done
     - out
     - 1
     - One-cycle pulse when both full-width banks and the tag are written
   * - ctl_mode_fw
     - in
     - 1
     - The applied mode, changed only while every tile is idle
   * - ctl_launch
     - in
     - 1
     - High in the cycle before the launch edge
   * - ctl_open
     - in
     - 1
     - Full-width acceptance allowed at the next edge
   * - ctl_res_valid
     - in
     - 1
     - beat_in_data carries result beat ``b`` in the cycle after
       ``L + 5 + b``
   * - ctl_index_req, ctl_index_sel
     - in
     - 1 each
     - Index transfer request, of the head (0) or the prefetch vector (1).
       Index beat ``k`` is driven in the cycle after ``R + 2 + k``.
   * - ctl_colour_valid
     - in
     - 1
     - beat_in_data carries a colour beat

On an index request with ``ctl_index_sel = 1`` the tile sends the prefetch
vector that it holds after the request edge, keeps that vector as its next
full-width tag, and clears ``ctl_prefetch_loaded``. A prefetch vector that
loads after the request edge is kept for the next prefetch and sets the flag
again.

Port budgets
~~~~~~~~~~~~

The tile's budgets follow from the top's. The lane ports pass one buffer in
the port buffer strip and a few micrometres of wire, allowed 30 ps. The
full-width launch is a round trip from a tile's presence flop through the
spine's AND of eight tiles and back to every tile's head and op_ready flops in
one cycle. It is split as 300 ps in the sending tile, 370 ps at the top and
300 ps in the receiving tile, with the 30 ps setup uncertainty. A tile's own
SDC also takes the uncertainty out of its share, which keeps 30 ps in reserve
at each end. Beat links and other spine signals cross at most half the die
width between a spine register and a tile register.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Tile port
     - Budget
     - Derivation
   * - op_valid, op_data, op_index
     - input 520 ps
     - Top input delay 450 ps, about 25 ps for the top's port buffer and
       wire, and about 40 ps for the derate on the top's tree to the tile's
       clock pin, which the tile alone does not see
   * - op_ready, res_valid, res_data
     - output 530 ps
     - Top output delay 500 ps plus 30 ps in the strip
   * - ctl_fw_present, ctl_fw_match and the other ``ctl_*`` outputs
     - output 700 ps
     - 370 ps at the top, 300 ps in the receiving tile, 30 ps uncertainty
   * - ctl_launch, ctl_open
     - input 700 ps
     - 300 ps in the sending tile, 370 ps at the top, 30 ps uncertainty
   * - beat_out_data
     - output 700 ps
     - The top's wire to the middle-network input register gets 700 ps, and
       the tile keeps 300 ps from its serializer flop
   * - beat_in_data, ctl_res_valid, ctl_colour_valid
     - input 500 ps
     - The period split evenly between the spine's output register and wire
       and the tile's egress registers
   * - ctl_mode_fw, ctl_index_req, ctl_index_sel
     - input 500 ps
     - As above, from spine flops
   * - Ring ports
     - input and output 5 ns on ring_clk
     - A hop between neighbouring nodes splits the 10 ns period evenly. At
       the ends, the top's 4 ns plus its west-edge wiring fits in 5 ns.
   * - scan_in, scan_out
     - input and output 4 ns on shift_clk
     - The top's scan ports are constrained at 3 ns on the group's
       shift_clk, and 1 ns covers the buffered wire from the west edge to
       the farthest tile (about 350 um)

Names and figures
-----------------

Levels are perm_tile and perm_top, with signoff/perm_tile.toml and
signoff/perm_top.toml. Modes are func, shift and capture. SDC clock names are
those of the clock table, and the tile's shift clock is shift_clk. The bench
prints ``FIGURE part_interval``, ``full_interval``, ``slice_width``,
``part_latency`` and ``full_latency`` only from sustained runs with routes in
place and no contention, and the locked goals take the worst of these over all
runs.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Workload
   * - test=part_stream
     - Sustained partitioned hits on all groups, with misses and repairs
   * - test=full_stream
     - Sustained full-width hits, a pattern change confined to one group,
       all-zero and duplicate indices each sent twice
   * - test=peak
     - All groups permuting random data every cycle while the router solves
       a prefetched pattern
   * - test=idle
     - Harts idle between bursts, ring running
   * - test=shift
     - Random scan data through every chain
   * - test=mode_change
     - Mode writes in both directions against traffic and with one group
       late
   * - test=late_group
     - One group late in a sustained full-width stream
   * - test=prefetch
     - Prefetch with tile 4 written last, partitioned misses during the
       solve, a mode write straight after the command, and a prefetch
       written during full-width traffic
   * - test=ring_spacing
     - Frames to one node at exactly the shortest spacing
   * - test=reset_core, test=reset_ring, test=reset_both
     - Each reset at its minimum length, alone and together, in mid-traffic
       and in each cycle of a crossing, with an access in the first cycle
       after it ends

The bench is also run at W = 2 and W = 8 by a make target that edits a copy
of the package.

Reference model
---------------

The Python model beside the RTL implements the gather and the repair rule,
the Benes convention with an apply function and a looping solver, the
full-width colouring and middle-network solve, the three-stage datapath with
its beat layout, the ring frames and the cycle counts of this document. Its
tests run under pytest in a few seconds (``python3 -m pytest model``).
