===========================
Muscovite-RTU specification
===========================

Muscovite-RTU walks an 8-wide bounding volume hierarchy (BVH) for the
ray-tracing core of one streaming multiprocessor (SM). It holds up to 512
rays. Rays that wait on the same node are gathered into a packet of up to
eight, the node is read once from a 32 KB node cache, and eight tiles test
their rays against the node's eight child boxes in two cycles. With full
packets that is four ray-node tests per cycle at 1.125 GHz.

The block is an ASAP7 hard macro with two levels. The tile (``rtu_tile``)
is hardened once and placed eight times. The top (``rtu_top``) holds the
gatherer, the node cache, the per-lane stack logic, the ports and the
control slave. Lane *i* is tile *i* together with its share of the top. A
packet carries at most one ray per lane, so the ray slot
``{lane[2:0], entry[5:0]}`` names a ray everywhere in the unit and at its
ports.

Everything seen at the ports and registers (field layouts, handshakes,
register map, resets, port timing and the outcome of colliding requests) is
given in the interface specification. This document describes how the unit
works inside and derives its main sizes and margins.


How a ray moves through the unit
================================

The SM dispatches a ray with its origin, inverse direction, t_max, root node
index and slot. The lane named by the slot writes origin, inverse direction
and t_max into its tile's ray table and writes the root onto the ray's stack
as a stack entry with one child. The ray then waits to resume.

A resume pops the stack. The popped child is the root, an inner node, so
the ray is pushed into its lane's ready queue with the node index. The
gatherer picks the oldest queued ray as leader and adds, from every other
lane, one queued ray that names the same node. The packet reads its node
from the node cache in two steps and the node leaves the top as two 512-bit
beats, together with one enable per lane. Every tile whose lane is enabled
tests its ray against children 0 to 3 from beat 0 and children 4 to 7 from
beat 1, orders the hits by the ray's octant and returns a 64-bit frame.

The lane logic at the top takes the frame's first child at once. An inner
child goes back to the ready queue, and the rest of the frame (up to seven
children) is pushed as one stack entry. A leaf goes out on the leaf port to
the intersection unit, and the ray waits for a t_max update. The update
either shortens t_max, after which the ray resumes and pops its next child,
or ends the ray. A frame with no hits pops the stack, and a ray whose stack
is empty is finished. Every ray ends with one done report on the done port.

For example, take a ray whose root has hits on children 5, 2 and 6 (in its
octant's order). Child 5 is an inner node and goes to the queue, and the
entry {2, 6} is pushed. The node of child 5 has one hit, a leaf, which goes
to the leaf port. The update shortens t_max and the ray resumes. The pop
takes child 2 and leaves {6} on the stack, and so on until the stack is
empty.

Two special cases end a ray early. A frame with more than one hit, arriving
while the ray's stack already holds four entries, ends the ray with the
overflow status, and the SM traces that ray by other means. A t_max update
with its end flag set ends the ray with the ended status. A dispatch into a
slot that is not idle and a t_max update for a ray that is not waiting for
one are dropped and counted.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Module
     - Level
     - Job
   * - ``rtu_tile``
     - tile
     - Ray table of its lane (64 rays), translation into the node frame,
       CHILD_TESTERS child testers, compaction by octant, frame output.
   * - ``rtu_packet_unit``
     - top
     - Ready queues, gatherer, issue pipeline, node cache with its tags,
       valid bits and miss entries, L1 request and fill, beat registers,
       the stall register, the leaf mask return pipeline.
   * - ``rtu_lane_unit``
     - top
     - Per-ray state, stacks, frame processing, ray write channel,
       dispatch, t_max, leaf and done ports with their buffers, the stall
       request.
   * - ``rtu_control``
     - top
     - AHB-Lite slave on ``hclk``, registers, counters, clock-domain
       crossings, reset synchronizers.
   * - ``rtu_top``
     - top
     - Instantiates the units above and the eight tiles, and connects
       scan.

The shared constants (package ``rtu_pkg``) are CHILD_TESTERS = 4,
PACKET_PERIOD = 2 steps, MISS_ENTRIES = 4, QUEUE_PLACES = 20,
STACK_FRAMES = 4, BEAT_LEAD = 2, TILE_LATENCY = 11, ROW_WRITE_CYCLES = 3,
TMAX_WRITE_CYCLES = 6 and STEP_BOUND = 18. PACKET_PERIOD is
ceil(8 / CHILD_TESTERS), and TILE_LATENCY is 9 + 2 · ceil(4 / CHILD_TESTERS).
CHILD_TESTERS stays at 4 after the first synthesis, for the reasons given
in Cell count and outline below.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 12 44

   * - Memory
     - Macro
     - Count
     - Where
     - Use
   * - Node cache
     - fakeram7_256x256
     - 4
     - top
     - macro *q* holds word *q* (node bits 256q+255 to 256q) of 256
       nodes, direct mapped on index[7:0]
   * - Ray table
     - fakeram7_64x256
     - 8
     - one per tile
     - origin, inverse direction and t_max of the lane's 64 rays
   * - Ray stack
     - fakeregfile_128x64
     - 16
     - two per lane, top
     - four entries per ray

Every macro sits behind a wrapper (``rtu_sram_node``, ``rtu_sram_ray``,
``rtu_regfile_stack``). The project models each macro itself with the LEF's
pins and a plain overwrite on write, because the kit's models either are
stubs, have other ports, or OR new data into the old contents.


Top to tile connection
======================

All tile pins sit on the edge that faces the band (about 690 pins).

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Pins
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``rst_n`` is the compute reset through a synchronizer of the tiles' own
   * - ``stall``
     - in
     - 1
     - the stall register itself, used for enables and clock gates
   * - ``pkt_read``, ``pkt_entry``
     - in
     - 1, 6
     - the packet's ray entry for this lane, presented in the read step
   * - ``beat_valid``, ``beat_second``, ``beat_data``
     - in
     - 1, 1, 512
     - the node beats and this lane's enable
   * - ``rw_valid``, ``rw_entry``, ``rw_word``, ``rw_tmax``, ``rw_data``
     - in
     - 1, 6, 2, 1, 64
     - ray write channel
   * - ``frame_valid``, ``frame_entry``, ``frame_data``
     - out
     - 1, 6, 64
     - the packet's frame for this lane
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan chains

``pkt_read`` is presented in step *s* for every lane of the packet, also
for lanes that a miss disables later. Beat 0 is presented in step *s*\ +2
with ``beat_second`` low and beat 1 in step *s*\ +3 with ``beat_second``
high. ``beat_valid`` is the lane's enable, the same in both beats and 0 in
all lanes when the packet misses. A tile presents a frame only for an enabled
lane, exactly one per packet, in step *b*\ +TILE_LATENCY where *b* is the
step of beat 0. The top samples it at the end of that step.

A single 512-bit beat register bank at the band centre drives all eight
tiles.


Steps and the stall
===================

One stall register at the top (``stall``) drives every tile's pipeline
enables and clock gates in the same cycle. There is no repeater flop on the
way. The register is built as identical copies that load the stall request
on the same edge, one under each tile pair and two for the top's own
enables, which keeps the fan-out of each copy short; an assertion holds the
copies equal. A *step* is a cycle in which ``stall`` is 0.

Every pipeline register of the packet path loads only at the end of a step.
These are the top's issue, node read and beat registers, every tile
pipeline register and the top's frame capture. A value that one unit
presents to another on the packet path is a register output that changes
only at the end of a step, and the receiver samples it only at the end of a
step, so each value is taken once however long the stall lasts.

SRAM reads on the packet path are issued only in steps. The read data is
captured in a register on the edge after it appears, whatever the stall,
and the consumer uses the macro output in the cycle right after the read
and the captured copy after that. A read thus behaves as an ordinary
one-step stage. This matters because a later write, read or idle cycle may
change the macro's output, for example by a t_max write or a fill write
during a stall (review finding R5).

Outside the stall are the ray write channel and the ray table's write port,
node cache fills, the lane logic after the frame capture, and every port.
A tile has 25 pipeline clock gates, each enabled when ``stall`` is low and
a packet is in that stage. The ray write channel and the registers that
capture SRAM read data have clock gates of their own outside the stall.

The stall request is a register in the lane unit, and the stall register
follows it by one cycle. A buffer that passes its high-water mark in cycle
*c* therefore stops the packet path from cycle *c*\ +2.


Pipeline
========

The table follows one packet with the stall low throughout. Cycle 0 is the
packet's read step *s*, in which it reads words 0 and 1 of its node, so
beat 0 is presented in cycle 2 (step *b*).

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Cycle
     - Top
     - Tile
   * - −2
     - leader chosen among the lane heads
     -
   * - −1
     - leader's node compared with every queued ray, packet decided, match
       prefixes and removal flags registered
     -
   * - 0
     - ``pkt_read`` and ``pkt_entry`` presented, words 0 and 1 read, valid
       bit sampled, rays copied into the packet's miss entry, packet's rays
       removed from the queues at the end of the cycle
     - ``pkt_entry`` registered
   * - 1
     - words 2 and 3 read, tag and both valid samples checked, beat 0
       loaded
     - ray table read
   * - 2
     - beat 0 presented with the lane enables (all 0 on a miss)
     - beat 0 captured
   * - 3
     - beat 1 presented
     - beat 1 captured, translation begins
   * - 4 to 12
     -
     - child tests, compaction into the frame register
   * - 13
     - ``ret_valid`` and ``ret_leaf_mask`` (hit packets only), captured
       with the frames at the end of the cycle
     - frame presented
   * - 14
     - lane logic stage 1
     -
   * - 15
     - lane logic stage 2, stack written at the end of the cycle
     -

The packet side takes BEAT_LEAD + TILE_LATENCY = 13 steps from the read to
the frames, and the lane logic two cycles from the capture to the stack
write. The frames are therefore in the stacks 15 cycles after the read
cycle when the stall stays low and no fill conflicts, which keeps three
cycles of margin to STEP_BOUND = 18. A stall adds only its stalled cycles,
because the lane logic after the capture runs outside it. This bound, with
512 rays in flight, hides the loop. The RTL checks it with two assertions,
one counting steps in the issue pipeline and one counting cycles from the
capture to the stack write in the lane pipeline.

Tile pipeline
-------------

The tile registers ``pkt_entry`` only when ``pkt_read`` is high. Its steps,
counted from the beat 0 step *b*, are:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Step
     - Work
   * - *b*\ −2
     - ``pkt_read`` and ``pkt_entry`` registered
   * - *b*\ −1
     - ray table read, packet reads first. The data is captured on the
       next edge whatever the stall. A t_max read-modify-write captures
       only into its own row buffer, so its row can never be taken for
       packet data (review finding R5).
   * - *b*
     - beat 0 captured: node origin, scales, child base, boxes of children
       0 to 3
   * - *b*\ +1
     - first subtraction stage (compare, swap, align with guard, round and
       sticky bits). Ray terms: inverse directions rounded down and up to
       8 bits and scaled, the t_max key, the NaN and negative t_max faults.
       Beat 1 captured (boxes of children 4 to 7, and the child order of
       the ray's octant).
   * - *b*\ +2
     - 28-bit addition and leading-zero count
   * - *b*\ +3
     - normalization, rounding to nearest even, flush and overflow. The
       neighbours below and above give [L, H].
   * - *b*\ +4
     - each of the six interval ends gets its exponent scaled by the node
       exponent and is aligned into a fixed-point window from 2^15 down to
       2^-24, with the lower bits folded into a sticky bit. Ends of 2^16
       and above set shared flags.
   * - *b*\ +5
     - terms shared by all children. First tester stage for children 0
       to 3 (box byte plus or minus the integer part, case selection).
   * - *b*\ +6
     - second tester stage for children 0 to 3 (normalize, select, and
       truncate d with a round-up bit). First stage for children 4 to 7.
   * - *b*\ +7
     - product d · I8 with directed rounding, ordered key, near and far
       swapped by the direction's sign
   * - *b*\ +8
     - key rounding and the checks near ≤ far, near ≤ t_max and far ≥ 0,
       giving the hits of children 0 to 3
   * - *b*\ +9
     - hits of children 4 to 7
   * - *b*\ +10
     - compaction in the octant's order into the frame register

The frame is presented in step *b*\ +TILE_LATENCY. With two testers the
tile holds each beat for two steps, TILE_LATENCY becomes 13 and the stack
writes move to cycle 17, still inside the bound.

Lane logic
----------

Each lane captures its frame when ``frame_valid`` is high and ``stall`` is
low, and the leaf mask when ``ret_valid`` is high and ``stall`` is low. The
captured frame and mask hold through both stages, because a lane sees at
most one frame every PACKET_PERIOD steps.

Stage 1 picks one operation, a frame first, then a new ray's root, then a
resume. It looks up the ray's stack depth, decides overflow and, for a
pop, issues the stack read. A frame's depth is selected by the capture
register alone. A resume brings the depth that was stored beside its entry
in the lane's resume FIFO when its write completed, since the depth of a
waiting ray no longer changes (the RTL asserts that the depth used equals
the stored one). Neither path then holds two 64-way selects in a row. Stage 2 takes the read data straight from the
macro, writes the stack and produces the child, the new depth and the new
state. A read never meets a write of its own row (the RTL asserts this), so
the stack needs no bypass.

Stage 2 hands on the child as its base and its child number and does not
add them, which keeps the adder off the path from the stack macro's read.
For an inner child the queue push registers the low 23 bits of the base and
the 3-bit child number, and ``q_push_node`` is their sum after those
registers. A leaf buffer place holds the base and the child number (41 bits
with the entry), and so does the leaf port's output buffer. The 32-bit leaf
index is summed between that buffer and the ``leaf_data`` pins, which keeps
the adder off the round-robin merge of the lanes.


Child test arithmetic
=====================

The tile decides, for each child, whether the ray's segment [0, t_max] may
meet the child's box. It must never miss a true hit, and it may report a
false hit, which the intersection unit rejects at the leaf. A *true hit* is
a child whose box, decoded exactly, meets the ray's segment computed in
exact real arithmetic from the inputs as read (denormals as zero). The
definition below is bit exact, so the reference model and the tile must
give the same hit mask. The tile may use any structure that gives the same
result.

Inputs
------

For each axis *a* in {x, y, z} the inputs are the ray origin o_a, the
ray's inverse direction inv_a and t_max (from the ray table), and the node
origin p_a, the scale exponent byte e_a and, for each child, the box bytes
q_lo and q_hi (from the node). Every FP32 input that is denormal is read as
a zero of the same sign.

Definition
----------

1. Translation. o'_a = RNE(o_a − p_a), the IEEE FP32 subtraction with
   rounding to nearest even. A denormal result is flushed to zero with its
   sign kept.

2. Widening. If \|o'_a\| ≥ 2^-100, then L_a is the next FP32 value below
   o'_a and H_a the next FP32 value above it (one ulp each way, as IEEE
   nextDown and nextUp, so stepping across a power of two toward zero uses
   the smaller ulp below it). Otherwise L_a = −2^-100 and H_a = +2^-100.
   The outward neighbour of ±FLT_MAX is ±inf, and an o'_a of ±inf (an
   overflow in step 1) gets ±FLT_MAX inward and ±inf outward.

3. Scaling into the node frame. Lq_a = L_a · 2^(127−e_a),
   Hq_a = H_a · 2^(127−e_a) and I_a = inv_a · 2^(e_a−127). These are exact.
   The tile carries an exponent of at least 10 bits, so no overflow or
   underflow can occur. Exponent bytes 0 and 255 are ordinary scales
   2^-127 and 2^128.

4. Plane distances. With q_lo and q_hi taken as unsigned integers 0 to 255:

   - if the sign bit of inv_a is 0, near_d = RD8(q_lo − Hq_a) and
     far_d = RU8(q_hi − Lq_a)
   - if the sign bit of inv_a is 1, near_d = RU8(q_hi − Lq_a) and
     far_d = RD8(q_lo − Hq_a)

   RD8 and RU8 round an exact real to the nearest value with an 8-bit
   significand (a leading 1 and seven fraction bits, unbounded exponent),
   toward −inf and +inf. Zero stays zero.

5. Slab distances. For near_t, let s = sign(near_d) xor sign(inv_a). If s
   is positive or near_d is 0, near_t = RD8(\|near_d\| · RD8(\|I_a\|)).
   If s is negative, near_t = −RU8(\|near_d\| · RU8(\|I_a\|)). For far_t,
   with s = sign(far_d) xor sign(inv_a), a positive sign gives
   far_t = RU8(\|far_d\| · RU8(\|I_a\|)) and a negative sign gives
   far_t = −RD8(\|far_d\| · RD8(\|I_a\|)), and far_d = 0 gives 0. The
   product of two 8-bit significands is exact in 16 bits before it is
   rounded. An infinite Lq_a or Hq_a gives an infinite plane distance,
   whose slab distance is ±inf with the sign of the product, or 0 where
   inv_a is ±0.

6. Comparison. entry = max(near_t_x, near_t_y, near_t_z, 0) and
   exit = min(far_t_x, far_t_y, far_t_z, t_max). The child is hit if and
   only if entry ≤ exit. −0 and +0 compare equal.

Special values
--------------

An infinite inv_a (an axis-parallel ray) gives t = ±inf with the sign of
the product. If the plane distance d is 0, near_t = −inf and far_t = +inf
for that axis. An inv_a of ±0 gives t = 0 for both distances of that axis.

A NaN in the ray's origin, inverse direction or t_max, or in the node
origin, and an infinite ray origin or node origin, make every child miss.
There is no true hit to lose in these cases. A translated origin that
overflows FP32 is widened as in step 2, to [FLT_MAX, +inf] or
[−inf, −FLT_MAX], so a box that reaches past FLT_MAX can still be hit. A
negative t_max makes every child miss through the comparison. A t_max
of +inf is ordinary.

Why it is built this way
------------------------

The exact slab test computes, per axis, (plane − origin) · inv in the node
frame and takes the largest entry and the smallest exit. Every step above
keeps near_t a lower bound of the exact entry distance and far_t an upper
bound of the exact exit distance, so the computed interval [entry, exit]
contains the exact one and a true hit is never lost.

Directed rounding does this for steps 4 and 5. The plane distance that
feeds a near distance is rounded toward the value that makes the product
smaller, and the one that feeds a far distance toward the value that makes
it larger. Which way that is depends on the signs, which is why the
formulas swap for a negative inverse direction and for a negative product.

The translation in step 1 rounds to nearest, so the true translated origin
may lie half an ulp away from o'_a on either side. The widening in step 2
restores a bound that contains it. One ulp covers the half-ulp rounding and
also the flushes of denormal inputs. For any value of at least 2^-100 in
magnitude the half ulp left over is at least 2^-124, more than the 2^-125
by which flushing two denormal inputs can move the difference. Below
2^-100, and for a flushed denormal result, the fixed interval ±2^-100 does
the same.

Without the widening a true hit near a box plane can be lost (review finding
S2). Take scale 1 (e = 127 on every axis), node origin (−200, 0, 0), a child
box of 0 to 200 in x and 0 to 10 in y and z, ray origin (−2^-18, −2^-19, 5),
inverse direction (1, 1, 1) and t_max = 100. The ray starts inside the
child's x slab, 2^-18 below the upper x plane, and exactly it enters the box
at t = 2^-19 and leaves x at t = 2^-18, so the child is a true hit. The
translation rounds 200 − 2^-18 to 200, since the ulp at 200 is 2^-16.
Without widening far_t_x = 0 and entry = 2^-19, so the child would miss.
With widening L_x = 200 − 2^-16 and the results are:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 23 23

   * - Axis
     - near_d
     - far_d
     - near_t
     - far_t
   * - x
     - −201
     - 2^-16
     - −201
     - 2^-16
   * - y
     - 255 · 2^-27
     - 10.0625
     - 255 · 2^-27
     - 10.0625
   * - z
     - −5.03125
     - 5.03125
     - −5.03125
     - 5.03125

Here entry = 255 · 2^-27 and exit = 2^-16, so the child is hit. The
fp_special run of the testbench contains this case.

Exactness in the reference model
--------------------------------

The reference model computes steps 2 to 6 with exact wide integers (every
value is an integer times a power of two within the range of a 10-bit
exponent), and step 1 as an FP32 subtraction with the flushes above.


Compaction by octant
====================

The ray's octant is k = {sign(inv_z), sign(inv_y), sign(inv_x)} taken as a
3-bit number from the sign bits, so −0 counts as negative. The node's order
field for octant k is node bits [704+24k+23 : 704+24k], and position j of
it (bits [3j+2:3j]) names a child number. The tile walks the positions
j = 0 to 7 and appends the named child whenever that child is hit. The
frame holds:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - child base (node bits 151:120)
   * - 35:32
     - hit count, 0 to 8
   * - 59:36
     - ordered slots, slot j at bits [36+3j+2 : 36+3j], the child number of
       the j-th hit in the octant's order (unused slots 0)
   * - 63:60
     - zero

The BVH builder writes each order field as a permutation of 0 to 7. The
walk defines the frame for any other field too, so the reference model
follows it literally. There is no distance sort.


Ray states
==========

Each ray has one state at the top, kept per slot in the lane unit. The
3-bit state and the 3-bit stack depth of every ray are held in flops,
stored inverted, with one clock gate per ray.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - IDLE
     - no ray in the slot
   * - TRAVERSING
     - the ray is in its lane's ready queue, in the pipeline or in a miss
       entry
   * - WAIT_TMAX
     - a leaf was sent and the ray waits for its t_max update
   * - WAIT_WRITE
     - the ray table write of a new row or of a t_max update is not yet
       complete
   * - WAIT_RESUME
     - the ray waits to pop its stack
   * - END_PENDING
     - the ray has ended and keeps its 2-bit done status until the done
       buffer has a place

A ray reaches WAIT_RESUME only once its ray table write is complete. It
resumes when the unit is not stalled and its lane's ready queue has a free
place, and a resume is a pop. Each lane has a resume FIFO of 64 places. A
ray is pushed into it when its write completes and it enters WAIT_RESUME,
and the FIFO's head is popped into the lane's registered resume candidate
whenever the candidate is empty. Rays thus resume in the order in which
their writes completed. The lanes' orders need not agree: a lane whose rays
trail their groups resumes them later than the other lanes do (section
Workload and throughput, the low state).
The candidate enters the lane logic's stage 1 only in a cycle with no frame
and no root, with ``stall`` and the stall request both low, with the lane's
leaf claims below their mark (see Buffers and skid) and with fewer than
QUEUE_PLACES rays of the lane in TRAVERSING. Every ray that ends passes
through END_PENDING, and the slot becomes IDLE only when its done report is
written into the done buffer (review finding S1). Each lane chooses its next
END_PENDING ray in one cycle and reads that ray's status in the next, so the
64-way choice and the 64-way status select sit in separate cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 32

   * - From
     - Event
     - To
     - Action
   * - IDLE
     - dispatch
     - WAIT_WRITE
     - root written to the stack as an entry with one child (child base =
       root, slot 0 = child 0, not a leaf), then the row sent to the ray
       table
   * - WAIT_WRITE
     - ray table write complete
     - WAIT_RESUME
     -
   * - WAIT_RESUME
     - resume, popped child is an inner node
     - TRAVERSING
     - push to the lane's ready queue
   * - WAIT_RESUME
     - resume, popped child is a leaf
     - WAIT_TMAX
     - leaf to the leaf buffer
   * - WAIT_RESUME
     - resume, stack empty
     - END_PENDING
     - status finished
   * - TRAVERSING
     - frame with hit count > 1 while the stack holds STACK_FRAMES entries
     - END_PENDING
     - status overflow, nothing to the queue or the leaf buffer
   * - TRAVERSING
     - frame with hits, first child an inner node
     - TRAVERSING
     - first child to the queue, remaining children pushed as one entry
   * - TRAVERSING
     - frame with hits, first child a leaf
     - WAIT_TMAX
     - first child to the leaf buffer, remaining children pushed as one
       entry
   * - TRAVERSING
     - frame with no hits
     - as for a resume
     - pop
   * - WAIT_TMAX
     - t_max update with the end flag
     - END_PENDING
     - status ended
   * - WAIT_TMAX
     - t_max update without the end flag
     - WAIT_WRITE
     - new t_max sent through the ray write channel
   * - END_PENDING
     - done buffer has a place
     - IDLE
     - done report written to the done buffer
   * - any but IDLE
     - dispatch
     - unchanged
     - dropped and counted (DROP_DISP)
   * - any but WAIT_TMAX
     - t_max update
     - unchanged
     - dropped and counted (DROP_TMAX)

Overflow is decided before the first child is taken, so an overflowing
frame sends nothing but the done (review finding R3). A frame with one hit
and a full stack is not an overflow, because nothing is pushed. The leaf
flag of a child is bit *c* of the packet's leaf mask (node bits 159:152),
which returns with the frames as ``ret_leaf_mask``. The index of child *c*
is child base + *c* (a 32-bit sum). A leaf sends this sum, and an inner
node uses its low 23 bits as the node index.

A ray's order of leaves and its done status depend only on its inputs, the
BVH and the t_max updates it receives. They do not depend on packet
formation, misses, stalls or other rays, because the ray's child tests run
only in TRAVERSING and its t_max is written only in WAIT_WRITE. The testbench
relies on this.


Ray stack
=========

A stack entry holds a child base, a count of one to seven children, and up
to seven 3-bit child numbers with their leaf flags, in the octant's order.
It fits the 64-bit row of a stack macro. A ray has at most STACK_FRAMES = 4
entries. Each lane has two fakeregfile_128x64 macros, and entry *k*
(0 to 3) of ray entry *r* lives in macro k[0] at row {r, k[1]}. The stack
depth of every ray is kept in flops.

An entry is packed as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - child base
   * - 34:32
     - count of remaining children, 1 to 7
   * - 55:35
     - child numbers, the next child to pop in bits 37:35
   * - 62:56
     - leaf flags, in the same order as the child numbers
   * - 63
     - zero

A pop takes the first remaining child of the top entry. The entry shrinks
by shifting the child numbers and flags down one place, and it is removed
when it becomes empty. A pop from an empty stack ends the ray. Stage 1 of
the lane logic issues a pop's read, and stage 2 writes the shrunk entry, a
pushed entry or a new ray's root entry.


Ray table and the ray write channel
===================================

A ray table row holds origin [95:0], inverse direction [191:96] and t_max
[223:192]. Bits [255:224] are written as presented (the dispatch's root and
slot) and never read. The table is single-port and has no write mask.

The lane unit writes through the ray write channel. A dispatch sends words
0, 1, 2 and 3 in order, each for one cycle with ``rw_valid`` = 1 and
``rw_tmax`` = 0, not necessarily in consecutive cycles and with nothing else
for that lane in between. Word *w* carries ``disp_data[64w+63:64w]``. The
tile writes the 256-bit row within ROW_WRITE_CYCLES cycles of word 3 being
presented. A t_max update is one cycle with ``rw_valid`` = 1, ``rw_tmax`` =
1 and the new t_max in ``rw_data[31:0]``. The tile reads the row, replaces
bits [223:192] and writes it back, complete within TMAX_WRITE_CYCLES cycles.

Packet reads have priority at the ray table's port. The top never issues
packet reads in consecutive cycles, so a waiting write waits one cycle at
most. The lane unit starts the next transfer on a lane only after the
previous one is complete, and resumes a ray only after its write is
complete, so every child test after a resume sees the new t_max.

Each lane's side of the channel sends a waiting t_max write first whenever
the channel is free, and otherwise the four words of a new row back to
back. A countdown of ROW_WRITE_CYCLES or TMAX_WRITE_CYCLES holds the next
transfer until the previous one is complete, and the completion moves the
ray from WAIT_WRITE to WAIT_RESUME one cycle later through a register.

A dispatch is first captured in a two-place input buffer of 256 bits by the
west pins. From the buffer's head its slot's state is checked while the
dispatch moves into the lowest free place of eight, chosen one cycle earlier and
held in a register (see Buffers and skid). A dropped
dispatch is not marked valid in its place, so the place stays free. A
claimed place first offers its root to its lane's pipeline and, once the
root is taken, its row to the lane's write channel one word at a time. A
place does not shift as its words leave: a word counter selects the word.
The place frees after its fourth word. The input buffer and each place
are clock-gated in pieces of 64 flops whose enables come from registers. Eight rays for eight lanes are therefore
taken one per cycle, which keeps a group of rays within the gatherer's
wait.


Node cache
==========

The node cache is direct mapped on index[7:0]. Macro *q* holds word *q* of
every cached node. The tag (index[22:8]) is kept in word 0 at bits 174:160,
with zeros above in the reserved field, and 256 valid bits are flops.

Reads and hits
--------------

A packet reads words 0 and 1 in its read step and words 2 and 3 in the next
step, so at full rate each macro is free every other cycle for fill writes.
The packet hits only if the tag matches and the valid bit is set at both
reads. A hit packet is broadcast and counted.

Misses and replay
-----------------

On a miss the packet's lane enables are cleared in its beats, its rays wait
in a miss entry, and an L1 request for the node goes out. The packet is
replayed after the fill, and replays go ahead of new packets. A new packet
issues only when a miss entry is free. A replay keeps its own miss entry
until it reads its node, so it never waits for a free one.

A set has at most one fill outstanding (review finding S4). The miss entry
that sends a set's L1 request owns the set's fill from the request until
its replay hits. A later miss on that set waits in its own entry without an
L1 request, and the owner's hit wakes every entry waiting on the set.
Without this rule, eight nodes that share a set could evict each other
forever before any replay reads them. Two misses on one node are not
merged. The second waits, replays after the first has hit, and then hits
without a request of its own. A waiting miss on another node of the same
set replays once, misses again, and only then sends its request. The
MISSES counter counts every missed read, replays included.

Fills
-----

The L1 returns the four words of a node in request order. Word *w* is
written to macro *w* in any cycle in which that macro is not being read,
and it is held back only while a packet of the same set is between its two
reads. The valid bit is cleared when word 0 is written and set when word 3
is written, and the tag is written with word 0. The fill path is outside
the stall. A request is loaded only into an empty request register, and a
single buffer holds the incoming fill word, which limits the port's rate
(interface specification, section L1 node fill). Because the L1 has
no tag on its responses, ``rst_n`` must also clear its return path (review
finding R7, and the interface specification's section on resets).

Invalidate
----------

An invalidate waits until the request register is empty and every
requested node has arrived, then clears every valid bit in one cycle. New
L1 requests wait while it is pending.


Gatherer
========

Each lane has a ready queue of QUEUE_PLACES = 20 places, each holding an
entry and a node index, kept in arrival order by shifting. The packet takes
the leader's ray and, from every other lane, the oldest queued ray that
names the leader's node, wherever it stands in that lane's queue. A partial
packet may wait up to 8 cycles for more rays, which covers the
one-ray-per-cycle spread of the dispatch, leaf and t_max ports (review
finding R1).

A leader is chosen in every step and decided on in the next.

1. Leader choice. Each lane head has an age, the number of cycles since
   that ray became the head of its queue. It starts at 1, saturates at 16
   and restarts for every new head, also for a ray that moves up when the
   head leaves. If any head is 8 or older, the oldest head leads, with
   ties broken in round-robin order. Otherwise the leader is the next lane
   with a queued ray in round-robin order from a pointer. After every choice
   the pointer moves to the leader's lane plus one.
2. Decision. If a miss entry is ready to replay, the replay issues and
   nothing is taken from the queues. Otherwise the leader's node is
   compared with all 160 places and the oldest match of each lane is
   taken. The packet issues if a miss entry is free and the packet is
   either full (eight lanes) or led by a head of age 8 or more. Otherwise
   nothing issues.

After a decision step that issued a packet, gave way to a replay or found
no free miss entry, decisions rest for PACKET_PERIOD − 1 steps. Packets
are therefore at least PACKET_PERIOD steps apart, and a leader chosen in
the step of an issue, which may name a ray that has just left, is never
used. A partial packet that must wait costs only one step, because the next
step decides on a fresh leader. Nothing is decided while stalled.
CTRL.enable does not gate the gatherer, because it stops only dispatches.

A packet's rays leave the queues one cycle after the decision. Each lane
registers its match-prefix bits and a removal flag at the end of the
decision step, and the places above the match shift down in the next cycle.
Because decisions rest for at least one step after an issue, no decision
sees a removal still pending, and the RTL asserts this. The head outputs
already show the queue as it stands after the pending removal, so the ray
that moves up is shown with age 1 in the removal cycle and continues at 2.

A push into a ready queue is always accepted. The lane unit guarantees that
its rays in TRAVERSING (queued, in the pipeline or in miss entries) never
exceed QUEUE_PLACES, so a returning frame never waits for a place.


Flow control and deadlock freedom
=================================

Only the leaf buffers raise the stall. The stall request rises when the
leaf claims of any lane reach their high-water mark, and each leaf buffer
absorbs every leaf that is already past the tiles' enables or in the lane
logic when the stall rises (see Buffers and skid). A lane's frame buffer is
only its capture register, which never backs up, and the done buffer never
raises the stall. The unit is free of deadlock because of these rules:

- A lane's ready queue holds a place for each of its rays in TRAVERSING, so
  a returning frame never waits on the queue.
- Dispatches and updates are taken into per-ray state, so ``disp_ready``
  and ``tmax_ready`` never wait on the leaf or done ports, the queues or
  the stall (interface specification, section Handshakes). The
  intersection unit can therefore always return the t_max update that
  frees it to take the next leaf (review finding R4).
- The ray write channel and the ray table's write port are outside the
  stall, so an update's write completes while the unit is stalled.
- A resume waits for a queue place and for the stall to be low, and
  resumes in flight count in the leaf claims like frames past the tiles'
  enables.
- While stalled the gatherer issues nothing, and a miss entry keeps its
  rays until the fill. The fill path is outside the stall.
- An ending ray waits in END_PENDING until the done buffer has a place. The
  done buffer therefore never overflows and needs no headroom, and a long
  spell of ``done_ready`` low only keeps those slots busy while the other
  rays go on (review finding S1).

With these rules every wait ends once the SM takes dones, the intersection
unit takes leaves after its updates are accepted, and the L1 answers its
requests.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 12 28 45

   * - Clock
     - Port
     - Period
     - Domain
   * - compute
     - ``clk``
     - 0.888889 ns (1.125 GHz)
     - everything but the control slave
   * - fabric
     - ``hclk``
     - 2.5 ns (400 MHz)
     - AHB-Lite slave and its registers

The clocks are asynchronous. Settings cross from ``hclk`` to ``clk``, and
status and counters back, through four-phase request and acknowledge
handshakes (level request, level acknowledge) with held data, built from
the two-flop synchronizer ``rtu_sync``. Clock gates are ICG cells behind
``rtu_clock_gate``, with their test enable on ``scan_en``.

A round of a crossing runs as follows. The source loads its held register
and raises the request on the same edge. The destination sees the request
through its synchronizer, takes the held data and raises the acknowledge.
The source sees the acknowledge and lowers the request, the destination
sees the request low and lowers the acknowledge, and the source starts the
next round once it sees the acknowledge low.

Both crossings recover by themselves when either side is reset alone. A
source in reset drops its request at the first edge in reset, the
destination finishes the broken round, and after the release the source
waits for the acknowledge to be low before it starts again. A destination
in reset forces its acknowledge low and clears its registers. After the
release it acknowledges a request that is already up without taking its
data, which may be as old as the reset, and takes the next fresh round.

``rst_n`` resets the compute domain and ``hresetn`` the fabric domain. Each
is asserted asynchronously and released through ``rtu_reset_sync``, and
every other flop resets synchronously from the synchronized reset, because
ASAP7 has no scan flop with an asynchronous reset. The tiles take the
compute reset from a synchronizer of their own, registered once more in the
tile, so they enter and leave reset one ``clk`` edge after the top's logic,
or an edge more or less, since the two synchronizers sample ``rst_n`` apart.
What each reset does at the ports, and its minimum length, are given in the
interface specification.

There are two modes, func and shift. In shift the tester drives ``clk`` and
``hclk`` at 10 ns, ``scan_en`` is 1, and every flop but the reset
synchronizers is on a scan chain. Each chain stays in one clock domain. A
tile has eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), and the top
has sixteen (``scan_in[15:0]``, ``scan_out[15:0]``), which thread the tile
chains and the top's own flops. ASAP7's scan flop has only an inverted
output, so the value inverts at every flop along a chain, and the shift
test expects that. The tile's eight chains hold about 680 flops each. Top
chains 0 to 14 are in the compute domain and thread the 64 tile chains and
the top's own compute flops, and chain 15 holds the fabric flops. In the
functional constraints ``scan_en`` is held at 0 by case analysis, and the
shift constraints hold it at 1.


Floorplan
=========

The die is 1.3 wide for 1 high. The tiles stand in two rows of four with
the top's band between them across the full width. Tiles 0 to 3 form the
north row (orientation N, pins on their south edge) and tiles 4 to 7 the
south row (orientation FS, pins on their north edge), so every tile's pins
face the band. Neighbouring tiles in a row may be at most 12 um apart, and
the placed channels are 10 um. The band is the top's own region, not a
channel. A ring of 8 um around the die holds the port buffers. The
outline's figures are derived in Cell count and outline below.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Region
     - Contents
     - Reason
   * - band centre
     - node cache (four macros, pins facing two logic columns), beat and
       stall registers, gatherer
     - equal distance to all eight tiles for the one-cycle broadcast and
       stall
   * - band north edge, centre
     - L1 request registers, fill capture and write registers
     - the fill has about a third of the cycle from the north pins
   * - band under each tile pair
     - lane logic and the two stack macros of lanes *i* and *i*\ +4
     - short frame return
   * - band west end
     - dispatch, done and t_max registers and buffers
     - ray ports on the west edge
   * - band east end
     - leaf port's output buffer
     - leaf port on the east edge
   * - band south edge, centre
     - AHB slave, synchronizers, reset synchronizers, clock entry
     - AHB, clock, reset and scan pins on the south edge

The L1 port (292 pins) sits on the north edge on M7 at two-track spacing.
At the M7 pitch of 64 nm that takes 292 × 0.128 um = 37 um, centred on the
channel between tiles 1 and 2, and their wires run over those tiles on M7
(review finding R12). The south-edge pins (130 of them) are spread the same
way within 100 um either side of the die centre, over tiles 5 and 6. The
ray ports (342 pins) are on the west edge and the leaf
port (66 pins) on the east edge.

Tiles route signals on M2 to M5 and keep their power grid on M1, M2 and
M5. The top routes signals on M2 to M7, crosses the tiles on M6 and M7, and
carries its power mesh on M8 and M9, fed from bump points on M9. The via
stacks from the M5 straps up to M8 keep to five rows of cuts, so that
their landing on M6 stays within the 640 nm that M6 may be wide across its
direction (rule M6.W.2); a full row under a 1.6 um M8 strap made it
1.54 um wide (run r17).


Clock tree
==========

The compute clock enters at the ``clk`` pin in the middle of the south edge. A trunk of BUFx12 buffers, placed
by the placement script from the positions of the die, the clock pin and the tiles (``g_tile[i].u_tile``), runs
straight up the channel between tiles 5 and 6 to the centre of the band. From there one branch buffer runs east
and one west, each to the middle of its two tile pairs, and each branch feeds two taps, one under each tile pair.
Every path from the pin to a tap has the same buffers and the same wire length, so the four taps see the clock
within a few picoseconds of each other.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Stage
     - Where
     - Drives
   * - ``clock_trunk_0``
     - inside the port ring, above ``clk``
     - the trunk up the channel
   * - ``clock_trunk_1``, ``clock_trunk_2``
     - the channel between tiles 5 and 6, at most 90 um apart, the last at the band centre
     - the two branch buffers
   * - ``clock_branch_west``, ``clock_branch_east``
     - the band centre line, midway between the two tile pairs of each half
     - two taps
   * - ``clock_tap_k``
     - the band centre line, under tile pair *k* (tiles *k* and *k*\ +4)
     - the clock pins of both tiles, and the column's leaf buffer
   * - ``clock_leaf_k``
     - beside the tap
     - the tree of column *k*: every register, clock gate and macro of the band nearest that tile pair

The tree builder grows the leaves in two passes. It first builds a tree behind every clock gate, and then a tree
below each leaf buffer, which it balances against the gated branches that are already in place. It builds
nothing on the trunk itself. The trunk is estimated on M6 and M7, where it will be routed.

After the trees are built, three steps line the levels up.

1. Each column's registers are brought to the latest column's mean arrival, within 12 ps, by BUFx4 pads ahead of
   its leaf buffer.
2. The SRAM clock pins get their own buffers, tapped from their column's tree early enough that the macros see the
   clock about 40 ps (node cache) or 20 ps (stacks) before the registers around them. This covers the macros'
   50 ps hold requirement without chains of hold buffers.
3. Each tile's clock pin gets BUFx2 pads until its arrival plus the tile's own insertion delay meets the mean
   arrival of the beat and stall registers, which the tile's capture flops must stay within 40 ps of. A pad can
   only delay a pin, so a tile pin that already arrives late stays late. The insertion delay is the mean clock
   arrival at the tile's registers, which the tile's views give beside its Liberty: 238.6 ps from the routed
   tile's extracted parasitics (run r23). Up to run r22 a fixed 271 ps, the placed tile's figure, stood here, and
   the routed tiles' registers came about 27 ps ahead of the top's.

The tile and its own tree are unchanged. Its clock pin sits at the middle of the edge that faces the band, so the
tap is at most about 55 um away.

Early clocks
------------

Two groups are clocked early on purpose. The SRAM pins are described above. The tile's own clock gates, including
those that the stall and the lane enables drive, see the clock up to 171 ps (SS) before the mean of the tile's
capture flops, and the budget of the stall from the tile pin to a clock gate is shortened by that difference.

The L1 output registers (``l1_req_valid``, ``l1_req_addr``, ``l1_rsp_ready``) stay on their column's leaf, since
their budgets count from the mean clock arrival (section L1 output budget and insertion delay). The placement
script can give them a chain of their own from the clock entry (``CLOCK_EARLY_BUFFER``), which is not used.
Clocked early, these registers fail the budgets of the valid/ready inputs that feed them, which count from the
same mean, and hold repair pads the outputs (runs r10 and r26).

Skew and timing across the levels
---------------------------------

Two checks of the project's own measure what neither level sees alone. Both read the placed layouts of both levels
by default, and take a sign-off run's netlists and parasitics in their place through make variables. ``make
signoff`` gives both the final layout stage's netlists and extracted parasitics. The skew of record before run r22
was read with parasitics estimated from the placement of the routed layouts, which put run r20 at 59.0 ps and
29.8 ps; read from the extracted parasitics, r20 has 120.9 ps and 54.8 ps, and r22 155.0 ps and 69.5 ps, all
missed. Run r23 meets both limits with the extracted parasitics (below).

``make skew`` writes the clock arrival (midway between early and late) at every register of the top and of the
tile, at SS and at FF, each level in its own session. A tile register's arrival is its arrival inside the tile
plus the arrival at that tile's clock pin at the top, for each of the eight tiles. The check fails where the
arrivals at all these registers spread over more than 100 ps, or where the beat, lane-enable and stall registers
of the top and the tile flops that capture them spread over more than 40 ps (review findings R9 and R10). The
tile's clock gates among those endpoints are reported beside the second figure, since their early clock is
budgeted. Macros are not counted. ``make check-skew-fails`` shows that the check rejects the bad arrivals in
``tests/cases``.

``make flat-timing`` links the top's netlist with the tile's netlist for all eight copies, reads the top's
parasitics and the tile's for each copy, and times the whole macro with the top's constraints, setup at SS and hold
at FF, in the functional and the shift mode. It reports the worst path of each group of tile pins (beat, lane
enables, stall, ray read, ray write, frame, and scan in the shift mode) and fails on a negative slack in any group,
on a group with no path, and on a missing input (``make check-flat-timing-fails``). Until the levels are routed,
the parasitics are estimated from the placement, and the output says so.

Results
-------

The figures below come from run r23, on the final layouts of both levels with the final stage's extracted
parasitics (``make skew`` and ``make flat-timing`` as ``make signoff`` calls them).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - Limit
     - SS
     - FF
   * - spread of all register arrivals, top and tiles
     - 100 ps
     - 93.8 ps
     - 85.3 ps
   * - spread of beat and stall registers and tile capture flops
     - 40 ps
     - 37.6 ps
     - 29.1 ps
   * - worst beat path, setup (SS) and hold (FF)
     - 0 ps
     - +20.5 ps
     - +80.9 ps
   * - worst lane-enable path
     - 0 ps
     - +128.5 ps
     - +103.2 ps
   * - worst stall path
     - 0 ps
     - +135.5 ps
     - +83.1 ps

Both bounds are met, with 6.2 ps and 2.4 ps to spare at SS. The earliest registers are in the lanes (518.4 ps),
the latest in the dispatch input buffer (612.3 ps): each of its 64-bit words sits behind one clock gate whose
registers spread over about 160 by 115 um, and its routed clock nets run longer than the tree builder's estimate,
so that these registers come up to about 80 ps later than the tree was balanced for. That tail takes most of the
margin; the record of run r23 lists what was tried against it. Every path across the tile boundary has positive
slack in both modes.

Sizes and margins
=================

Ready queue depth
-----------------

A ray leaves the queue at issue and comes back, if its next child is an
inner node, after the loop of about 20 cycles (two for gather and issue and
at most 18 from the read to the stack write). A lane sends at most one ray
per packet, and packets leave every PACKET_PERIOD = 2 cycles, so a lane has
up to 10 rays in the loop. The gatherer may hold a partial packet for 8
cycles, during which four more packet slots pass and four more of the
lane's rays sit queued waiting to be matched. Two more places keep a choice
of rays for the leader's node when the queue is otherwise full. That gives
10 + 4 + 2 = 16 places.

A missed packet keeps one ray per lane in its miss entry until the fill,
which can take far longer than the loop. With MISS_ENTRIES = 4 entries a
lane loses up to four places that way, so each queue has 16 + 4 = 20
places (review finding R8). Correctness does not depend on this figure,
since the lane unit never lets more than QUEUE_PLACES rays of a lane be in
TRAVERSING.

Buffers and skid
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Buffer
     - Places
     - Raises the stall
   * - dispatch
     - a two-place input buffer and 8 places of 256 bits, all shared by the lanes
     - no
   * - t_max input
     - 2 at the port, then 2 in each lane
     - no
   * - frame
     - the capture register of each lane
     - no
   * - leaf
     - 4 in each lane, high-water mark 3
     - yes
   * - leaf output
     - 2, taking from the lanes round robin
     - no
   * - done
     - 2, taking from the lanes round robin
     - no

Only the leaf buffers need a skid. A lane's leaf claims are the leaves in
its buffer, plus the frames and resumes in stage 1 of its lane logic that
may produce a leaf, plus the operations in stage 2 that may produce one.
The lane's stall request is raised when its claims reach the mark, and the
stall follows two cycles later (see Steps and the stall).

Claims rise by at most one per cycle, because a frame and a resume never
enter stage 1 in the same cycle. A resume entering in cycle *t* needs
claims below the mark in cycle *t*\ −1, so it takes the claims at most to
the mark. A frame captured at the end of cycle *t*\ −1 needs the stall low
in that cycle, that is claims below the mark in cycle *t*\ −3, and a lane's
frames are at least two cycles apart, so the claims in cycle *t* are at
most the mark plus one. The skid is thus one place, and four places hold
the mark plus the skid. A group of rays that reaches its leaves together
puts one leaf into each lane's buffer and does not raise the stall.

The frame capture register never backs up, because the lane logic after it
runs outside the stall and stage 1 always takes a captured frame first. The
done buffer needs no headroom, since a report is taken from an
END_PENDING ray only while the output buffer has room for it. The ray simply
stays in END_PENDING until then, so the done buffer never raises the stall.

The leaf and done ports each end in a two-place output buffer. A request
from the lanes is taken only into the place under the write pointer, and
only while that place is empty. ``leaf_data`` and ``done_data`` come from
the place under the read-pointer flop, and ``leaf_ready`` and
``done_ready`` drive only the read pointer and the valid flops, never a
place's clock gate. A transfer happens exactly at an edge where valid and
ready are both high, and the two places let the port send in every cycle.

The leaf output buffer takes from the lanes round robin. After a leaf of
lane *a*, the next comes from the first lane after *a*, in the order
*a*\ +1 to 7 and then 0 to *a*, that holds a leaf. After the compute reset
the search starts at lane 0. A lane holding a leaf therefore waits for at
most seven leaves of other lanes. The done output buffer takes from the
lanes by the same rule.

The dispatch input buffer writes the place under its write pointer in every
cycle in which its registered ready is high. ``disp_ready`` is that ready
and a registered copy of CTRL.enable, both flops by the west pins, so no
signal from the lanes or the places reaches the port. The buffer costs no
latency, because the slot check reads its head directly.

The t_max input buffer at the port writes the place under its write pointer
in every cycle in which its registered ready is high, whether or not an
update arrives. ``tmax_valid`` and ``tmax_ready`` together only move the
pointer and the count, which keeps ``tmax_valid`` off the places' clock
gates.

Budgets across the levels
-------------------------

The beat, the lane enables and the stall leave a top register and must be
captured in every tile on the next edge. With a period of 888.889 ps the
budget is shared as follows (review finding R9).

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Item
     - Share
     - ps
   * - top register to tile pin
     - 35%
     - 311.1
   * - tile pin to capture flop, or to ICG less its earlier clock
     - 30%
     - 266.7
   * - reserve
     - 35%
     - 311.1
   * - of the reserve: setup uncertainty
     -
     - 27.0
   * - of the reserve: skew between these registers, at most
     -
     - 40.0
   * - of the reserve: 5% OCV on the 577.8 ps data path
     -
     - 28.9
   * - of the reserve: left for clock-to-Q and setup
     -
     - 215.2

The same 40 ps bound holds for hold at the fast corner (review finding
R10). With the hold uncertainty of 8 ps, a path then needs at least 48 ps
plus the capture flop's hold time less the launch flop's clock-to-Q, and
the shortest beat path to a near tile (about 54 ps at FF) meets this
without padding inside the tile. The ICG's earlier clock is measured after
clock tree synthesis, and the stall's path from the tile pin to the ICG
gets 266.7 ps less that figure.

The L1 fill has 888.9 − 578 = 311 ps from the north pins to its capture
registers at the band's north edge, which is why those registers sit there.

L1 output budget and insertion delay
------------------------------------

Every port budget counts from the mean clock arrival at the unit's
registers, as the constraints and sign-off count it. The L1 samples the
unit's outputs 578 ps before the next edge, and 27 ps go to uncertainty, so
888.9 − 578 − 27 = 284 ps after the mean arrival must hold the output
register's clock lateness against the mean, its clock-to-Q, the wire to the
north pins and the port buffer. The planning figures at SS are given below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock-to-Q of the output register
     - 60
   * - wire with one repeater over about 110 um of M7, band edge to pin
     - 55
   * - port buffer
     - 25
   * - 5% OCV on these and on the clock path
     - 14
   * - margin
     - 10
   * - left for the output register's clock after the mean arrival
     - 120

Dispatch, done and t_max have 888.9 − 400 − 27 = 462 ps and the leaf port
888.9 − 356 − 27 = 506 ps for the same items. An input has the period less
its input delay, and its minimum delay of 0 counts from the same mean, so
hold repair pads only the paths into registers clocked after the mean.
Every port meets on the layout of record (run r23). The closest is hold
from ``l1_req_ready`` into the ``l1_req_valid`` register, +5.4 ps at FF.

The SM's clock tree must therefore deliver ``clk`` to the unit earlier than
to its own registers by the mean arrival, which is 540.1 ps at SS and 325.8
ps at FF on run r23 (interface specification, Port timing). The plan held
that lead to 270 ps (review finding S6). The trunk from the ``clk`` pin to
the clock pin of the farthest tile takes about 120 ps, which leaves the
tile's own insertion delay, from its clock pin to any flop or macro clock
pin, a maximum of 150 ps at SS. As built, the routed tile has 238.6 ps (run
r23t) and the top's registers are clocked 518.4 to 612.3 ps after the pin,
so S6 stays open.

IR drop
-------

The requirement allows 3% static drop per rail. The tile and the top add
their drops, so the limit is shared as 1% in the tile and 2% in the top.
The tile's grid is small and ends at M5, while the top's mesh on M8 and M9
spans the die, which is why the top gets the larger share.

Each SRAM is counted at its stated power: 3 mW per fakeram7_256x256,
1.5 mW per fakeram7_64x256 and 1 mW per fakeregfile_128x64. The tile's
analysis counts its ray table and its standard cells. The top's analysis
counts the four node cache macros (12 mW), the sixteen stack macros
(16 mW), its own standard cells and each of the eight tiles at the tile's
full-load power from the tile's own sign-off run (review finding S5).
The sign-off power group takes the SRAMs' power from their Liberty views at
the workload's activity instead: 7.2 mW per stack macro and 6.2 mW per node
cache macro in run r19, 411 mW for the top in all.

The top's grid feeds the whole die from M9 straps at a 10 um pitch, over M8
straps at 10.141 um, 1/25 of the distance between the two tile rows'
middles, placed so that a VSS and a VDD strap run 1.3 um either side of
each tile's middle row, where the drop analysis takes a hard block's
current in. The band has M5 straps at 5.952 um that stop 1 um short of each
SRAM, and the SRAMs have their own M5 straps at 1.488 um; every M5 to M8
via stack keeps to five rows of cuts (rule M6.W.2). The tile's drop is
0.22% (run r17); the top's is given in the README with the run that made
it (5.81% on VDD in run r19 with straps at 20 um and one VDD M8 strap per
stack macro; 1.15% in run r22 and 1.68% in run r23 with the present grid,
where the worst points moved from the tiles' pins into the band: VDD near
its east end, VSS beside a clock trunk tap).

Cells, threshold voltages and power
-----------------------------------

SLVT cells are at most 28% of all placed cells, LVT otherwise. Each level
is held to 28% on its own, which keeps the whole macro within it. After
placement the SLVT share is 3.9% in the tile (run r02) and 20.4% in the top
(run r03).

Clock skew across all tiles and the top is within 100 ps, and within 40 ps
on the cross-level paths above.

Standard-cell power while stalled with packets held is at most 15% of full
load on the sustained workload. During a stall every tile's pipeline and
the top's packet path are clock-gated, so what remains is leakage, the
clock tree up to the gates and the lane logic that runs outside the stall.
It is 9.5% against the full load of the workload's high state and 19.0%
against that of its low state (run r28; section Stalled standard-cell
power).

Cell count and outline
----------------------

CHILD_TESTERS was to be set after the first synthesis to bring the placed
count nearest its estimate in the table below, counting the hold buffers,
clock tree and repair that placement adds (review finding R2). The
throughput goal is 90% of the peak for that setting (see Workload and
throughput).

.. list-table::
   :header-rows: 1
   :widths: 34 22 28 16

   * - Figure
     - Estimate
     - Measured
     - Run
   * - cells per tile, synthesized
     - 25,000
     - 34,890
     - r01
   * - cells per tile, placed
     -
     - 37,474 (5,437 registers)
     - r02
   * - top's own logic, synthesized
     - 16,000
     - 83,099
     - r01
   * - top's own logic, placed
     -
     - 116,369
     - r03
   * - placed cells in all
     - 216,000
     - 416,161
     - r02, r03
   * - tile outline
     - 91 x 101 um at 58%
     - 112.70 x 112.86 um at 58.7%
     - r16
   * - band height
     - about 100 um
     - 140.60 um
     - r16
   * - die outline (1.3:1)
     - 408 x 314 um
     - 496.80 x 382.32 um
     - r16

Inside the top's own logic, synthesized unit by unit, the lane unit comes to
about 36,000 cells and the packet unit to about 25,000. The size comes from
state that the architecture fixes: the per-ray state of 512 rays, eight
ready queues of 20 places with 23-bit node indices, the node capture and
beat registers and eight lanes of stack logic. ASAP7's flip-flop has only an
inverted output, so most registers cost a second cell.

We keep CHILD_TESTERS at 4. The cell-count rule would point to 2, but only
because the top's own logic came out five times its estimate. With two
testers a tile synthesizes to 23,195 cells (run r01), and the total would
still be some 316,000 placed cells, while the peak would drop to 2.0 tests
per cycle and the goal could never be met. The tile supports two testers (it
holds each beat for two steps, and packets are then four steps apart), but
the top's issue pipeline is built for four. Three testers are refused,
because PACKET_PERIOD would be 3 while the tile needs 4. The ID register
reports the setting and the testbench prints it. The placed count stands
open against its estimate, and the top's own logic is also above its sign-
off cell ceiling.

The first cut of the tile took 25,000 cells of about 0.15 um² each and the
ray table. The tile outline now comes from the tile's placement. Its core
holds the scan netlist's cells, grown by 9% for the clock tree and repair,
and the ray table at 58%, and it is square. The die's width is four tiles,
three channels and the ring on both sides (2 × 8 + 4 × 112.70 + 3 × 10 =
496.8 um). Its height follows from the aspect ratio (382.3 um), and the band
takes what the two tile rows and the ring leave (382.32 − 16 − 2 × 112.86 =
140.6 um).

The band's height therefore depends on the tile's shape as much as on its
area. Tiles of 107.1 x 118.8 um left a band of 111 um, which held the top's
own logic at 81% of its core, and that top did not route (run r15). Square
tiles give the band 30 um more and the top's core 73% (run r16).

RTL freeze and outline
----------------------

The RTL is frozen as run r23 was built from it (commit f594d35). An RTL
change needs a reason from a report, a review or a failing test, and its
commit message and run record give that reason. Since the freeze the RTL
has changed only in its simulation checks, which hold from a compute reset
on after the shift mode (commits 0e2aa01 and c1a78ae), and in a comment on
the resume order (commit bb0655d). Synthesis of it gives netlists
identical to r23's at both levels, so layout r23 stands (runs r27 and
r28).
Three targets were still missed at the freeze, each after three different
attempts, and they stay in the pending list with their best figures (run
r24 record):

- the top's size, 86,127 cells against 48,000 (the two passes of size
  reduction in run r01, and clock gates in place of load multiplexers in
  r24), because its registers hold state that the architecture fixes and
  the 28 macros are all in use
- the workload throughput (runs r04, r05 and r11): 3.365 against 3.6 in
  sign-off's one window, and 2.331 on a sustained run, in which most seeds
  fall into a low state of 1.1 (run r28; section Workload and throughput
  gives the cause in each state)
- review finding S6, the clock lead that the SM must give the unit, 540.1 ps
  at SS against the 270 ps planned (runs r10, r25 and r26), because the
  tile's insertion delay is 238.6 ps against 150 ps and the L1 port
  registers cannot be clocked early while the budgets of their valid/ready
  inputs count from the mean clock arrival

The freeze also fixes the outline that the tiles' 58% utilization gives.
Positions are the lower left corners of the placed tiles in run r23.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Frozen figure
   * - die
     - 496.80 x 382.32 um (1.30:1)
   * - tile
     - 112.70 x 112.86 um, core utilization 58.7% (run r16)
   * - north row, tiles 0 to 3 (orientation N)
     - y = 261.36 um; x = 8.21, 130.90, 253.58 and 376.27 um
   * - south row, tiles 4 to 7 (orientation FS)
     - y = 7.83 um; x as the north row
   * - channels between tiles in a row
     - 9.99 um
   * - band between the rows
     - 140.67 um high, from y = 120.69 to 261.36 um


Workload and throughput
=======================

The sustained workload runs 64 groups of eight rays, where group *g* holds
entry *g* of every lane. The eight rays of a group share their origin,
inverse direction, t_max (1000.0) and root (node 0), so they follow one
node path through the BVH. The intersection unit answers them identically
after a fixed 12 cycles, which keeps them together, and it ends a ray at 24
of every 256 leaves, chosen by a hash of the ray's tag and the leaf. An
update without the end flag returns the first t_max moved up or down by a
hashed step of less than 2^18 units in the last place (so between 984 and
1016), which never cuts a ray's traversal short. The groups are
independent. Each group starts on a sphere of radius 60 and aims at a
random point within ±28 of the centre, and it is dispatched again once all
eight of its rays are done. This coherence is what lets the gatherer form
full packets, and the figure depends on it. Leaves of a group leave one per
cycle and their updates come back spread over about eight cycles, which the
gatherer's wait of 8 cycles covers.

The scene has 768 boxes in a 60-unit cube. Each box has its centre uniform
within ±30 and its half-size uniform from 0.5 to 1.5 units, drawn apart for
each axis. The BVH is built from the top. A node's boxes are halved at the
median of their centres along the longest axis of their bounds, and the
halves again, until there are eight groups at the root and four at each
inner node below. The nodes of the fourth level hold the boxes themselves
as leaves, six each. In every node the order field of an octant lists the
children front to back along that octant's diagonal, by the sum of the
child's centre coordinates with the octant's signs, and empty children
last. The BVH has 169 nodes, all below index 256, so no two nodes share a
cache set. A ray visits about 15 nodes and reaches about 1.7 leaves.

The figure ray_node_tests_per_cycle is the increase of the TESTS counter
divided by the increase of the CYCLES counter over a window, both read over
the AHB. Each ray in a hit packet is one ray-node test, so a full packet
every two cycles gives 4.0. The workload run of the sign-off bench measures
one window, from 1409 ns to 12534 ns, about 12,500 cycles after 1,500
cycles that warm the cache, so the age of the counter copies (interface
specification, section Clock-domain crossings) moves the figure by less
than 1%. A stalled phase with ``leaf_ready`` low follows, from 12807 ns to
14139 ns. With ``+windows=N`` the run reads the counters N - 1 more times,
12,500 cycles apart, and the stalled phase follows the last window. The
sign-off bench keeps one window: sign-off asks that its runs take under
40 seconds together, since its gate-level and mutant checks repeat them
(they took 43 s in the whole run on r23), and a run of 48 windows takes
minutes in its simulator.

The rate does not hold over a sustained run: it has two states. Every run
of r28 starts in the high state, at about 3.1 tests per cycle, and can
fall into the low state, at about 1.1, after any number of windows. No run
was seen to leave the low state, so on a long enough run the rate tends to
the low state's. ``make target-throughput`` measures the sustained figure:
the workload run on seeds 1 to 42 for 48 windows each (600,000 cycles) in
the project's simulator, with the rate monitor (``tb/rtu_rate_monitor.sv``)
beside the bench, and ``scripts/check_throughput.py`` counts a window below
1.5 as the low state. Sign-off's simulator draws other random numbers for the
same seed, and its seeds show the same two states.

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - Figure
     - Goal
     - Measured
     - Run
   * - ray_node_tests_per_cycle, sign-off's one window (seed 1)
     - 3.6
     - 3.365
     - r23
   * - first window of each of the 42 seeds
     - 3.6
     - 2.665 to 3.353, mean 3.073
     - r28
   * - windows of the high state (1.5 or more)
     - 3.6
     - 3.098
     - r28
   * - windows of the low state (below 1.5)
     - 3.6
     - 1.105
     - r28
   * - sustained: all 48 windows of all 42 seeds
     - 3.6
     - 2.331
     - r28

By the end of their 48 windows 31 of the 42 seeds were in the low state,
the first from its third window and the last from its 48th, and none left
it. In sign-off's simulator, run on the same bench outside sign-off, seeds
4 and 9 fall into it within 12 windows and seed 1 does not (run r28).

The figure stands open below its goal, limited differently in each state
(rate monitor, last window of the seeds in each state, run r28):

- In the high state the packets are full (4,751 of 5,164 in a window, 7.67
  rays each) and every lane's queue holds about 12.8 rays. Leaf bursts
  stall the unit for about 1,090 cycles of each 12,500, and only the heads
  of the ready queues can lead a packet.
- In the low state one lane's rays trail their groups: they reach each
  node after the group's rays in the other lanes have left it. That lane's
  queue holds 17.7 rays and all its slots are busy, while 50.5 of the 64
  slots of each other lane are idle, waiting for the trailing lane's ray,
  since a group is dispatched again only when all eight of its rays are
  done. A packet that the trailing lane leads finds few rays of other
  lanes on its node, and a partial packet issues only once its leader has
  waited 8 cycles at the head of its queue, so the gatherer issues about
  3,000 packets a window with 4.59 rays each (443 full). The unit is
  stalled for only about 27 cycles a window, so leaf bursts do not limit
  it there. Nothing draws the trailing lane back to its groups.

Verification
============

The reference model is written from this specification, independently of
the RTL. It computes the child test with exact wide integers as described
above and follows each ray through its states, so it predicts for every ray
its order of leaves and its done status. The testbench drives the ports
only. It models the SM, the intersection unit (which takes a new leaf only
after its update for the previous one is accepted) and the L1 (which drops
responses in flight on ``rst_n``), and checks every leaf, done and counter
against the model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - workload
     - the workload above in one window, sign-off's throughput figure and
       the activity for power; with ``+windows=N`` the sustained run
   * - packets
     - rays of one group arriving one per cycle form full packets, and the
       leaf port takes from the lanes in the round-robin order
   * - overflow
     - overflow with a leaf first and with an inner node first, then slot
       reuse and a stray t_max update
   * - intersect
     - ``leaf_ready`` held low for long spells, ``tmax_ready`` stays high
   * - stall_pulses
     - a stall in every cycle of a packet while updates and fills go on
   * - refill
     - one set refilled with two tags, and eight nodes on one set
   * - reset_miss
     - ``rst_n`` in mid-miss and in mid-fill, then a new miss
   * - cold_cache
     - the workload from a cold cache, with its miss count
   * - done_backpressure
     - ``done_ready`` low for long spells while updates end rays
   * - fp_special
     - infinities, NaN, zeros, denormals and the widening case above,
       checked against the exact arithmetic
   * - reset_traffic
     - each reset alone and both together in mid-traffic, at the minimum
       length, and a transfer in the first cycle after each reset, then the
       shift mode entered at a functional edge in mid-traffic, both resets
       after it and checked traffic
   * - registers
     - the AHB-Lite slave's reset values and fields, its error response, a
       moved BVH base, invalidates during traffic, enable cleared with rays
       inside, and the fabric reset alone

The tile also has a bench of its own, which drives its pins as the top
does. Its runs (arith, ranges, stalls, writes and reset, with seeds) test
thousands of rays against nodes built at the exact point where a child
flips between hit and miss, with every exponent range, the special values,
stalls of every pattern, t_max updates at their earliest legal spacing and
resets in mid-traffic, and check every frame against the model.

The mutants check of run r27 passed at both levels with three surviving
mutants. For each, the reasoning below, read from the RTL and not proved by
a tool, finds no input that changes an output in a way that this
specification fixes, so no better test was written:

- Tile, mutant 1: bit 6 of an offset's scaled exponent held at 1 in the
  comparison that limits where the tail of X/256 starts. It moves the tail
  start only for scaled exponents of 1 to 15, and the tail terms are read
  only in the large range, above 15, so no frame changes.
- Top, mutant 7: bit 2 of lane 7's resume depth cleared when its
  candidate is taken. The register is read again only by a root operation
  before the next candidate loads it, and a root takes depth 1 and reads no
  stack.
- Top, mutant 16: bit 2 of lane 1's done picker group state inverted. It
  changes the order in which the lane reports its END_PENDING rays, which
  this specification does not fix.

The project's own scripts cover what the sign-off command does not: the
floorplan check (utilization, keep-outs, pin sides, macro orientation,
scan chains and routing layers), the target checks below (channels, SLVT
share, placed cell count, tile utilization after routing, the 18-cycle
bound and stalled power), the skew check and flat timing across both
levels (section Clock tree), the scan shift simulation and the four-state
reset check. CI runs the floorplan check, the scan shift simulation of the
tile, the reset check, and every check's rejection of its bad input.
``make signoff`` runs them all on the final layouts.

Targets checked by the project's own scripts
--------------------------------------------

Sign-off measures timing, placement, routing, power and IR drop at each
level, but several of the specification's targets span both levels or
need a definition of their own. ``make targets`` runs a check for each of
them on the current build, and fails if any target is missed or cannot be
checked. ``make targets-reject`` shows every check rejecting a bad input
written by ``tests/cases/gen_target_cases.py`` and takes a few seconds.
``make targets`` is not part of CI, because the step bound needs three
simulations (about 40 s), the sustained throughput 42 simulations of 2 to
3 minutes each (about 15 minutes at eight at a time) and the power
comparison eight sign-off runs of 12 to 23 minutes each.

The DEF checks read the layout that each level's sign-off configuration
judges (its ``def`` file). The table gives the figures on the placements
of runs r02 and r07 and on the routed tile and top built from commit
a964376.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - Target
     - Limit
     - Placed (r02, r07)
     - Routed (a964376)
   * - channels between tiles
     - at most 12 um
     - 9.99 to 10.04 um
     - 11.50 um
   * - SLVT share, tile / top / macro
     - at most 28%
     - 4.65% / 11.32% / 6.53%
     - 4.57% / 10.98% / 6.28%
   * - placed cells, 8 tiles and top
     - 216,000 within 10%
     - 410,620, missed
     - 457,506, missed
   * - tile utilization
     - 58% within 2 points
     - 58.3%
     - 60.03%, missed
   * - node read to frames written
     - at most 18 cycles
     - 15 cycles (RTL, three runs)
     -
   * - sustained throughput
     - at least 3.6 tests per cycle
     - 2.331 (RTL, 42 seeds, r28), missed
     -
   * - stalled standard-cell power
     - at most 15% of full load
     -
     - 9.5% of the high state's, 19.0% of the low state's (r23 layout,
       r28), missed
   * - tile insertion delay
     - at most 150 ps at SS
     -
     - 238.6 ps (r23t), missed
   * - clock-path slew
     - none set
     - not checked, see below
     -

Channels
~~~~~~~~

The channel check takes the eight ``rtu_tile`` instances from the top's
DEF and the tile's width from its LEF. The tiles must stand in two rows of
four, unturned, and every gap between neighbours in a row (the next tile's
left edge less this tile's right edge) must lie between 0 and 12 um. The
band between the rows is the top's own region and is not a channel.

SLVT share and placed cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both checks count the logic cells of a level: every instance of an ASAP7
standard cell, without fill, decap, tap and end-cap cells, macros and tile
instances. A cell is SLVT when its master ends in ``_ASAP7_75t_SL``. The
share is taken in the tile, in the top's own logic, and over the whole
macro, where the tile counts eight times. Each must be at most 28%.

The architecture asks for about 216,000 placed cells, eight tiles and the
top. We read "about" as within 10% (194,400 to 237,600), because the
estimate was made before synthesis from a cell count per function, and
synthesis settings alone move a count by more than that. The placed
count is 8 × 36,838 + 115,916 = 410,620, 90% over the estimate, and the
routed count 8 × 41,934 + 122,034 = 457,506, so this check fails. The miss stands in the pending list as ``placed_cells``
(see Cell count and outline).

Tile insertion delay
~~~~~~~~~~~~~~~~~~~~

The check reads the mean clock arrival at the tile's registers that the
routed tile's hand-off views write (``rtu_tile_insertion_SS.txt``, from
the final stage's extracted parasitics) and holds it to the 150 ps that
the section L1 output budget and insertion delay gives the tile. A file
that is missing or holds anything but one figure fails. The routed tile of
run r23t has 238.6 ps, so this check fails, and the miss stands in the
pending list as ``l1_insertion_delay``.

Tile utilization
~~~~~~~~~~~~~~~~

The floorplan check holds the tile to 58% within 2 points at placement
(``check_floorplan.ok`` in ``make place-tile``). ``make targets`` runs the
same check again on the tile's routed DEF, because filler is left out of
the count but buffers added in routing repair are not. While the tile's
sign-off configuration still names its placement, this part fails with a
message that no routed tile exists. The routed tile of commit a964376
holds 60.03% of its core, so repair after routing takes it just past the
limit, where an earlier route of the same outline held 59.4%.

Node read to frames written
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound is counted from a packet's node read step (cycle 0 of the
pipeline table) to the cycle in which the last of its lanes writes the
frame into the stack (lane stage 2), 15 cycles by design. The RTL asserts
the fixed offsets on both sides of the frame capture. To measure the bound
on real traffic, ``tb/rtu_step_monitor.sv`` runs as a second top beside the
testbench on the workload run. It follows every hit packet through the
node reads and the lane pipelines by hierarchical names, which is why it
is never part of the sign-off bench (that bench may only drive the ports).
It prints the longest time in cycles and the longest time less the stalled
cycles within it. A stall adds exactly its stalled cycles, so the second
figure is the one held to 18 cycles. Misses are not timed, because a
missed packet is replayed as a new read after its fill.

The monitor also runs on the stall_pulses and cold_cache runs, where fills
are written while packets pass. On every run every hit packet took exactly
15 cycles without its stalled cycles (commit a2a5adf and later).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Run
     - Hit packets
     - Stalled on the way
     - Longest with stalls (cycles)
   * - workload
     - 6,078
     - 2,632
     - 1,778
   * - stall_pulses
     - 2,814
     - 700
     - 52
   * - cold_cache
     - 1,513
     - 532
     - 42

The longest workload packet waited through the phase in which
``leaf_ready`` is held low on purpose.

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

``make target-throughput`` runs the workload on seeds 1 to 42 for 48
windows each, with the rate monitor beside the bench, and holds the rate
over all windows of all seeds to at least 3.6 (section Workload and
throughput gives the figures and the two states). It fails on a run that
did not pass, a missing window or monitor line, an unparsed line, a
window whose rate does not match its counts and a seed given twice.
``THROUGHPUT_SEEDS``, ``THROUGHPUT_WINDOWS`` and ``THROUGHPUT_JOBS`` set
the seeds, the windows and the runs side by side.

Stalled standard-cell power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stalled case is a workload run's window with ``leaf_ready`` held low
and packets held (FIGURE ``stall_start_ns`` to ``stall_end_ns``), and full
load is a window of the same run before it. The workload has two states
(section Workload and throughput), so full load is taken in each: the
high state is the default run's steady window (``steady_start_ns`` to
``steady_end_ns``), and the low state the last window (``last_start_ns``
to ``last_end_ns``) of the run ``+windows=3 +seed=9``, which falls into it
in sign-off's simulator in its second window and gives 1.208 tests per
cycle in its third. Each level's sign-off configuration takes the window
from the variable ``window`` (``steady`` by default) and the run from the
variable ``workload`` (``test=workload`` by default), so that ``signoff
run ... --only power -D window=stall`` gives the stalled figures with the
same netlist, parasitics and corner. Standard-cell power is the report's
``power_mw`` less ``macro_power_mw``. The tile's figures come from copy 0
and count eight times, and the top's from its own report, whose macro
power holds the SRAMs and the tiles. ``make target-stalled-power`` makes
the eight power runs and holds the stalled total to at most 15% of the
full-load total in each state.

On layout r23 at the typical corner (run r28), in mW of standard cells:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - State
     - Tile, full load
     - Tile, stalled
     - Top, full load
     - Top, stalled
   * - high (steady window)
     - 20.632
     - 0.510
     - 67.584
     - 17.913
   * - low (last window)
     - 8.154
     - 0.510
     - 47.979
     - 17.412

Against the high state's full load the macro's stalled total is 21.991
against 232.642 mW, 9.5%, and the target is met. Against the low state's
it is 21.489 against 113.209 mW, 19.0%, and the target is missed: the
stalled power is the same, and the full load is about halved because the
unit issues fewer and emptier packets. In both, the tile's stalled figure is
2.5% of its high-state full load, because every pipeline stage is
clock-gated and what remains is mostly leakage and the clock tree up to
the gates. The top's stalled cells draw about 17.9 mW: the lane logic
after the frame capture, the ports and the per-ray state run outside the
stall, besides leakage and the clock tree. The ray table's power is a Liberty and stated-power
estimate (1.5 mW per macro), which is excluded here as macro power.

Clock-path slew
~~~~~~~~~~~~~~~

None of the four constraint files (``rtu_tile_func``, ``rtu_tile_shift``,
``rtu_top_func``, ``rtu_top_shift``) sets ``set_max_transition``, neither
on clock paths nor on data. There is thus no clock-path slew limit of the
project's own to measure on the final layout. Sign-off's own clock check
still holds every clock pin to 60 ps at the typical corner on ASAP7, and
the Liberty limits hold every pin. If a ``-clock_path`` limit is added to
a constraint file, it needs a script of its own that reads the slew at
every pin of the clock tree at each corner and mode and fails where one
is over.


Scan shift simulation
---------------------

``scripts/scan_shift.py`` reads a stitched netlist and traces each chain
from ``scan_in[k]`` to ``scan_out[k]``. It follows the scan input of each
flop through buffers and inverters, and at the top it steps through a tile
by the tile's own chain, traced the same way in the tile's netlist. For
each chain it prints the number of flops, the clock port behind them and
whether the chain inverts (one inversion per flop, plus any inverter). A
chain that cannot be traced ends the check. These structure faults are
listed and fail it too:

- a scan flop or a tile chain on no chain, or on two
- a flop that is not a scan flop, other than the reset synchronizers
- a scan flop, clock gate or tile whose scan enable does not come from
  ``scan_en``
- a chain with flops of both clocks, or a top chain in the wrong domain
  (chain 15 must be on ``hclk``, chains 0 to 14 on ``clk``)

The testbench ``tb/scan_shift_tb.sv`` then simulates the netlist with the
PDK's cell models, the project's macro models and, at the top, the tile's
netlist in all eight tiles. ``scan_en`` is 1, ``rst_n`` and ``hresetn`` are
1, and every functional input is left open, so a shift that depends on one
sees X. Each chain shifts on its own clock a pattern of 64 bits (the marker
``11101001``, then ``0011`` repeated). ``clk`` runs at 10 ns and ``hclk`` at
14 ns, so that a chain that strays into the other domain loses its count.
At the falling edge after *n* rising edges the output must show bit
*n* − *L* of the pattern, inverted if the chain inverts, where *L* is the
traced length. Before that the output must be X, because every flop starts
at X. A chain that is one flop longer or shorter than its trace therefore
fails at its first bit.

::

  make scan-shift LEVEL=tile
  make scan-shift LEVEL=top
  make scan-shift LEVEL=top NETLIST=<top netlist> TILE_NETLIST=<tile netlist>

Without ``NETLIST`` the placed netlist of the level is brought up to date
first. The final netlists are given the same way.

The placed netlists of the build that holds the top's run r07 gave the
chains below. All 24 passed.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 15 25

   * - Level
     - Chains
     - Flops per chain
     - Flops in all
     - Run time
   * - tile
     - 8
     - 679 to 680
     - 5,437
     - 7 s
   * - top
     - 16
     - 3,753 to 4,780 on ``clk``, 376 on ``hclk`` (chain 15)
     - 64,887
     - 30 s, 1.7 GB

The tile's netlist after scan stitching (the last netlist of the CI flow)
passes in 5 s as well.

``make scan-shift-fails`` shows the check failing on two copies of the
placed tile that ``tests/cases/gen_scan_faults.py`` writes. In the first,
the scan input of one flop is tied low, and the trace stops one flop short
of it. In the second, the scan enable of that flop is tied low. The
structure check lists the flop, and the simulation fails its chain with 64
wrong bits, since the flop loads its open functional input.


Four-state reset check
----------------------

``tb/reset_x_tb.sv`` simulates the RTL of ``rtu_top`` in four states, so
every flop and every macro row starts at X. Both resets are asserted
before the first clock edge and held for their minimum lengths (16 ``clk``
cycles and 8 ``hclk`` cycles). The testbench then reads every register,
enables the unit and runs traffic through the dispatch, L1, leaf, t_max
update and done ports, with the testbench's L1 model and an intersection
unit that answers every leaf. In mid-traffic it applies ``rst_n`` alone,
``hresetn`` alone with a register read in the first cycle after it, and
both together, each at its minimum length.

A domain is checked at every falling edge of its clock from the first
rising edge at which its reset is low, to the end of the run.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Output
     - Clock
     - Rule
   * - ``disp_ready``, ``tmax_ready``, ``l1_rsp_ready``, ``done_valid``,
       ``leaf_valid``, ``l1_req_valid``
     - clk
     - never unknown, and 0 while ``rst_n`` is low
   * - ``scan_out``
     - clk
     - never unknown (0 in the RTL)
   * - ``done_data``, ``leaf_data``, ``l1_req_addr``
     - clk
     - known whenever its valid is 1
   * - ``hreadyout``
     - hclk
     - never unknown, and 0 while ``hresetn`` is low
   * - ``hresp``, ``hrdata``
     - hclk
     - never unknown

The interface specification does not define the data outputs while their
valid is 0, so they may be X then. ``hrdata`` reads 0 outside a read data
phase, so it is held to the stricter rule. The check asserts each reset
from X, because a reset that is low from time zero gives the synchronizers
no falling edge and their asynchronous reset would not act until the first
clock edge.

::

  make reset-x

The run at commit f64ad51 checked 1,798 ``clk`` and 638 ``hclk`` cycles and
passed, with 251 leaves, 99 dones and 10 L1 requests. It takes about 1.5 s.
All eight control outputs are X before the first edge, which shows that
the run starts from an unknown state.

``make reset-x-fails`` shows the check failing on a copy of
``rtu_l1_fill.sv`` from which ``tests/cases/gen_reset_x_fault.sh`` removes
the reset of ``l1_req_valid`` (the patch ``reset_x_no_reset.patch``). The
check reports ``l1_req_valid`` unknown at the first falling edge in reset.


What the scan and reset checks leave out
----------------------------------------

- The scan shift simulation runs without timing, so it shows connectivity
  and order, not hold on the chains. Hold in the shift mode is the sign-off
  command's.
- The capture cycle is not simulated. The check shifts only, with
  ``scan_en`` held at 1.
- The four-state reset check runs the RTL only, with the project's models
  of the clock gate and the macros. It is not run on a netlist.
- It starts from X, not from a random known state. The top testbench's
  ``reset_traffic`` run covers resets in mid-traffic in two states.
- CI runs the tile's scan shift on the CI flow's netlist, the reset check
  and their two rejection targets (about 16 s together). The top's scan
  shift needs the placed top and runs in ``make signoff``.
