=====================================
Muscovite-RTU interface specification
=====================================

Muscovite-RTU takes rays from the SM on its dispatch port, fetches BVH nodes
from the L1 on demand, hands every leaf that a ray may hit to the
intersection unit, takes back a t_max update for each leaf, and reports
each ray's end on its done port. Software sets it up through a 32-bit
AHB-Lite slave on the fabric clock. This document describes everything seen
at these ports and registers. How the unit works inside is described in the
specification.


Ports
=====

Every port but the AHB-Lite slave is in the compute clock domain
(``clk``). A ray slot is ``{lane[2:0], entry[5:0]}`` and names one of the
512 rays.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 1.125 GHz (period 0.888889 ns)
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - compute reset, active low
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``disp_valid``
     - in
     - 1
     - clk
     - a ray dispatch is offered
   * - ``disp_ready``
     - out
     - 1
     - clk
     - the unit can take a dispatch
   * - ``disp_data``
     - in
     - 256
     - clk
     - the ray (see Ray dispatch)
   * - ``tmax_valid``
     - in
     - 1
     - clk
     - a t_max update is offered
   * - ``tmax_ready``
     - out
     - 1
     - clk
     - the unit can take an update
   * - ``tmax_data``
     - in
     - 48
     - clk
     - the update (see t_max update)
   * - ``leaf_valid``
     - out
     - 1
     - clk
     - a leaf is offered to the intersection unit
   * - ``leaf_ready``
     - in
     - 1
     - clk
     - the intersection unit takes the leaf
   * - ``leaf_data``
     - out
     - 64
     - clk
     - the leaf (see Leaf out)
   * - ``done_valid``
     - out
     - 1
     - clk
     - a ray's done report is offered to the SM
   * - ``done_ready``
     - in
     - 1
     - clk
     - the SM takes the done report
   * - ``done_data``
     - out
     - 32
     - clk
     - the done report (see Ray done)
   * - ``l1_req_valid``
     - out
     - 1
     - clk
     - a node request is offered to the L1
   * - ``l1_req_ready``
     - in
     - 1
     - clk
     - the L1 takes the request
   * - ``l1_req_addr``
     - out
     - 32
     - clk
     - byte address of the node
   * - ``l1_rsp_valid``
     - in
     - 1
     - clk
     - a word of a node is offered by the L1
   * - ``l1_rsp_ready``
     - out
     - 1
     - clk
     - the unit takes the word
   * - ``l1_rsp_data``
     - in
     - 256
     - clk
     - one 256-bit word of a node
   * - ``hsel``
     - in
     - 1
     - hclk
     - AHB-Lite slave select
   * - ``haddr``
     - in
     - 12
     - hclk
     - register byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - hclk
     - write when 1
   * - ``hsize``
     - in
     - 3
     - hclk
     - transfer size, only 3'b010 (32 bits) is accepted
   * - ``hburst``
     - in
     - 3
     - hclk
     - burst type, no effect on the response
   * - ``hprot``
     - in
     - 4
     - hclk
     - protection type, no effect on the response
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``hready``
     - in
     - 1
     - hclk
     - the previous transfer on the bus has completed
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - this slave's transfer completes
   * - ``hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``scan_en``
     - in
     - 1
     - clk, hclk
     - 1 in the shift mode, 0 in the functional mode
   * - ``scan_in``
     - in
     - 16
     - clk, hclk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk, hclk
     - scan chain outputs, 0 in the RTL (chains are stitched at scan
       insertion)

Every output comes from a register, and no output depends on an input in
the same cycle. The port budgets below leave no time for such a path.


Port timing
===========

The input delay is the latest arrival of an input after the clock edge. The
output delay is the time the receiver needs before the next edge, so an
output is valid at most one period less the output delay after the edge.
The minimum delay is 0 on every port, so an input may change right at the
edge. Every budget counts from the mean clock arrival at the unit's
registers, which is 540.1 ps after the ``clk`` pin at SS and 325.8 ps at FF
(the hand-off's insertion delay file gives the SS figure). The SM's clock
tree must deliver ``clk`` that much earlier than to the SM's own registers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``l1_*``
     - func
     - clk
     - 578 ps
     - 578 ps
   * - ``disp_*``, ``done_*``, ``tmax_*``
     - func
     - clk
     - 400 ps
     - 400 ps
   * - ``leaf_*``
     - func
     - clk
     - 356 ps
     - 356 ps
   * - AHB-Lite
     - func
     - hclk
     - 1.25 ns
     - 1.25 ns
   * - ``scan_*``
     - func
     - clk
     - 400 ps
     - 400 ps
   * - every port
     - shift
     - clk, hclk at 10 ns
     - 4 ns (40%)
     - 4 ns (40%)


Handshakes
==========

The ray, leaf, done and L1 ports are valid/ready pairs. A transfer takes
place at a rising edge of ``clk`` at which both valid and ready are high.

- Once valid is high, the sender keeps valid high and the data unchanged
  until the transfer. While valid is high and ready low, nothing on the
  port may change except ready.
- The sender never waits for ready before raising valid. The receiver may
  wait for valid before raising ready, and may lower ready without a
  transfer.
- Valid falls without a transfer only when the sender's domain is reset.

The unit keeps these rules on its outputs and requires them on its inputs.
``disp_ready`` and ``tmax_ready`` depend only on reset, the enable bit
(dispatch only) and the unit's own input buffers. They never depend on
``leaf_ready``, ``done_ready`` or the unit's traffic inside.


Ray dispatch
============

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 31:0
     - origin x (FP32)
   * - 63:32
     - origin y
   * - 95:64
     - origin z
   * - 127:96
     - inverse direction x (FP32)
   * - 159:128
     - inverse direction y
   * - 191:160
     - inverse direction z
   * - 223:192
     - t_max (FP32)
   * - 246:224
     - root node index (23 bits)
   * - 255:247
     - slot, lane in 255:253 and entry in 252:247

The SM owns slot allocation and reuses a slot only after that slot's done
transfer. A dispatch into a slot that is not idle is dropped, counted in
DROP_DISP, and leaves the ray in the slot unchanged. Every dispatch that is
not dropped gets exactly one done report, unless ``rst_n`` comes first.


t_max update
============

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 8:0
     - slot
   * - 40:9
     - new t_max (FP32)
   * - 41
     - end flag
   * - 47:42
     - ignored

The intersection unit sends one update for each leaf it takes, after it
has tested the leaf. The update is accepted only for a ray that waits for
one. With the end flag the ray ends with status 2. Otherwise t_max is
replaced by the new value, which may also be larger, and the ray goes on
from its stack. An update for any other ray is dropped and counted in
DROP_TMAX.


Leaf out
========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 8:0
     - slot
   * - 40:9
     - leaf index, child base + child number (32-bit sum, wrapping)
   * - 63:41
     - zero

A ray has at most one leaf outstanding. Its leaves appear in the order of
its traversal, which depends only on its own inputs, the BVH and its t_max
updates, never on other rays or timing. The port can send one leaf in every
cycle.

Between lanes the port takes leaves round robin. After a leaf of lane *a*,
the next leaf comes from the first lane after *a*, in the order *a*\ +1 to
7 and then 0 to *a*, that holds a leaf ready to send. After the compute
reset the search starts at lane 0. A lane holding a leaf therefore waits for
at most seven leaves of other lanes. Beyond this rule the order of leaves
of different rays depends on timing. For example, if just after a leaf of
lane 5 only lanes 1, 4 and 6 hold a leaf each, the next three leaves come
from lanes 6, 1 and 4.


Ray done
========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 8:0
     - slot
   * - 10:9
     - status: 0 finished (stack empty), 1 overflow (the stack of four
       entries was full when a node had more than one hit), 2 ended by an
       update's end flag. Status 3 is never sent.
   * - 31:11
     - zero

A ray with status 1 returned no leaf after the node that overflowed, and
the SM traces it by other means. The done port takes reports from the lanes
by the same round-robin rule as the leaf port (see Leaf out), and it can
send one report in every cycle. A slot becomes idle, and can take a new
dispatch, when its done report enters the done port's output buffer, which
is before its done transfer.


L1 node fill
============

A request asks for one node of 128 bytes. ``l1_req_addr`` is
BVH_BASE + 128 × index in 32-bit arithmetic (wrapping), so bits 6:0 are 0.
The L1 returns exactly four 256-bit words for each request, word 0 first,
and answers requests in the order it took them, without interleaving. Word
*w* carries node bits [256w+255 : 256w]. The unit has at most four
requests outstanding, and at most one for each set of its cache (node
index bits 7:0). It offers at most one request and takes at most one word
every two cycles, because it holds a single request register and a single
fill word buffer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Node bits
     - Field
   * - 95:0
     - node origin x, y, z (FP32, x in 31:0)
   * - 119:96
     - scale exponents ex, ey, ez (8 bits each, bias 127, ex in 103:96)
   * - 151:120
     - child base index
   * - 159:152
     - leaf mask, bit *c* set when child *c* is a leaf
   * - 191:160
     - reserved, ignored (the cache keeps its tag here)
   * - 383:192
     - boxes of children 0 to 3, child *c* at 192+48c
   * - 511:384
     - reserved, ignored
   * - 703:512
     - boxes of children 4 to 7, child *c* at 512+48(c−4)
   * - 895:704
     - child orders, octant *k* at 704+24k, position *j* in its bits
       [3j+2:3j]
   * - 1023:896
     - reserved, ignored

A box is six unsigned bytes from its base bit upward: lo x, lo y, lo z,
hi x, hi y, hi z. Child *s* of a node is node or leaf child base + *s*. An
inner child's node index is the low 23 bits of that sum. The octant of a
ray is {sign(inv_z), sign(inv_y), sign(inv_x)} from the sign bits of its
inverse direction, and each order field should be a permutation of 0 to 7.

The cache is not kept coherent with memory. After the BVH in memory
changes, software writes INVALIDATE and waits until it reads 0 before
dispatching rays that must see the new BVH. BVH_BASE should be changed only
while STATUS.busy is 0, followed by an invalidate.


Floating-point inputs
=====================

The unit never loses a true hit, and it may report a false hit, so the
intersection unit must test every leaf exactly. A true hit is defined on
the inputs as read, and the specification's section on the child test gives
the arithmetic bit for bit. The SM and the BVH builder follow these rules.

- Denormal values (origin, inverse direction, t_max, node origin) are read
  as zero of the same sign.
- A zero direction component is sent as an inverse direction of +inf or
  −inf. Either sign finds every hit, and the sign only chooses the octant's
  child order. An inverse direction of ±0 gives distances of 0 on that
  axis.
- A NaN in the ray's origin, inverse direction or t_max, or in the node
  origin, and an infinite ray or node origin, make every child miss.
- A negative t_max makes every child miss, and +inf is allowed. −0 and +0
  are equal.
- Exponent bytes 0 and 255 are ordinary scales 2^-127 and 2^128.
- A translated origin that overflows FP32 is widened as in step 2 of the
  specification's Child test arithmetic, to [FLT_MAX, +inf] or
  [−inf, −FLT_MAX], so a box that reaches past FLT_MAX can still be hit.


Registers
=========

The AHB-Lite slave decodes ``haddr[11:0]`` as byte offsets of 32-bit
registers. Only 32-bit transfers (``hsize`` = 3'b010) are accepted. Any
other size gets a two-cycle ERROR response and has no effect. Unmapped
offsets read 0, and writes to them or to read-only registers are ignored
with an OKAY response. A 32-bit transfer completes with no wait states.
``hreadyout`` and ``hresp`` come from registers, and ``hrdata`` is selected
by the registered address and reads 0 outside a read data phase.
``haddr[1:0]``, ``hburst``, ``hprot`` and BUSY transfers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x52540104
     - [31:16] 0x5254, [15:8] version 0x01, [7:4] 0, [3:0] CHILD_TESTERS
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] enable. With enable 0 no dispatch is taken, and rays inside go
       on to their end.
   * - 0x08
     - INVALIDATE
     - W, RO
     - 0
     - [0] write 1 to request an invalidate of the node cache, reads 1
       while it is pending
   * - 0x0C
     - BVH_BASE
     - RW
     - 0
     - [31:7] base byte address of node 0, [6:0] read 0
   * - 0x10
     - STATUS
     - RO
     - 0
     - [0] busy (a ray is not idle), [1] invalidate pending, [2] fill
       outstanding, [3] settings transfer in flight, [4] compute domain in
       reset
   * - 0x14
     - DROP_DISP
     - RO
     - 0
     - dispatches dropped because the slot was not idle
   * - 0x18
     - DROP_TMAX
     - RO
     - 0
     - t_max updates dropped because the ray was not waiting for one
   * - 0x20
     - CYCLES
     - RO
     - 0
     - ``clk`` cycles since the compute reset ended
   * - 0x24
     - TESTS
     - RO
     - 0
     - ray-node tests, the number of rays in each packet that hit the cache
   * - 0x28
     - PACKETS
     - RO
     - 0
     - packets that hit the cache and were sent to the tiles
   * - 0x2C
     - MISSES
     - RO
     - 0
     - packet reads that missed the cache, replays included
   * - 0x30
     - STALLS
     - RO
     - 0
     - ``clk`` cycles in which the unit was stalled
   * - 0x34
     - LEAVES
     - RO
     - 0
     - leaves sent
   * - 0x38
     - DONES
     - RO
     - 0
     - done reports sent

The ID value shown is for CHILD_TESTERS = 4. Offset 0x1C is unmapped.
Bits outside the listed fields read 0, and writes to them are ignored.

The counters (0x14 to 0x38) are 32-bit, wrap, count in the ``clk`` domain
and are cleared by ``rst_n``. CYCLES counts every ``clk`` edge from the
first one after the synchronized compute reset has risen (the third edge
after ``rst_n`` rises), at which it becomes 1. The fabric side holds copies
refreshed continuously through a handshake. A read returns counts that were
current at most 8 ``hclk`` plus 9 ``clk`` cycles (28.0 ns at the nominal
clocks) before the ``hclk`` edge that ends the read's address phase. That
bound adds the three ``clk`` edges in which an event reaches its counter to
a handshake round of up to 6 ``hclk`` plus 6 ``clk`` cycles and the 3
``hclk`` cycles in which a copy arrives, less the ``hclk`` cycle of the
read. STATUS[0] and STATUS[2] are copies as old as the counters. Two
counters read one after the other may come from different copies. The
copies read 0 while STATUS[4] is 1. A fill is outstanding from its L1
request until the packet that missed has read the node, and STATUS[2] shows
it.


Clock-domain crossings
======================

Settings (enable, BVH base, invalidate request) cross from ``hclk`` to
``clk``, and status and counters back, through four-phase handshakes with
held data. A write to CTRL, INVALIDATE or BVH_BASE takes effect in the
``clk`` domain at most about 6 ``hclk`` plus 9 ``clk`` cycles (23 ns) after
its data phase, and STATUS[3] reads 1 until it has. Simulation measured
5.3 ns to 20.8 ns. INVALIDATE and STATUS[1] read 1 from the write until the
request has reached the ``clk`` domain and the second status copy after
that shows no invalidate pending in the packet side, which means the cache
has been cleared. Both crossings recover by themselves when either side is
reset alone, and the first counter copy after ``hresetn`` arrives within
12 ``hclk`` cycles of the release.


Resets
======

Both clocks must run during and after either reset. Each reset is asserted
asynchronously and released through a two-flop synchronizer, so the
synchronized reset rises at the second edge of its clock after the port
rises. The tiles take the compute reset from a synchronizer of their own,
registered once more in the tile, so they enter and leave reset one ``clk``
edge after the top's logic, or an edge more or less, since the two
synchronizers sample ``rst_n`` apart.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - All rays become idle. Queues, miss entries and buffers are emptied,
       every cache valid bit is cleared and the counters are 0. No done is
       reported for a ray that was inside. The registers keep their
       values, and the settings are sent again to the ``clk`` domain after
       the release. STATUS[4] reads 1 while the compute domain is in reset.
   * - ``hresetn`` alone
     - 8 ``hclk`` cycles
     - The registers return to their reset values, so enable and BVH_BASE
       reach 0 in the ``clk`` domain after the handshake. The compute
       state is kept, and rays inside go on, but a node they fetch after
       the new base arrives comes from base 0. The fabric's copies of the
       counters read 0 until the first refresh after the release.
       Software should reset the
       fabric only while STATUS.busy is 0, or together with ``rst_n``.
   * - both
     - both lengths
     - everything above

The minimum lengths cover every flop, pipeline and handshake that a reset
must clear. A synchronous flop needs one edge with its reset low, the tiles'
copy adds one edge, and the other side of each crossing needs up to three of
its own edges (two synchronizer stages and the state change) to see the
reset side return to rest. The control logic therefore needs about 9 ``clk``
cycles of ``rst_n`` and about 1 ``hclk`` cycle of ``hresetn``, and the
minimum lengths in the table leave a wide margin. In simulation of the
control logic every check also passed with ``rst_n`` held for only 2 ``clk``
cycles and ``hresetn`` for 1 ``hclk`` cycle.

No port takes a transfer while the logic behind it is in reset. From the
first ``clk`` edge at which ``rst_n`` is low until the logic leaves reset,
``disp_ready``, ``tmax_ready``, ``l1_rsp_ready``, ``done_valid``,
``leaf_valid`` and ``l1_req_valid`` are 0. A dispatch, update or L1 word
taken at that first edge is discarded. The readies may stay low a few
cycles longer after the release.

``hreadyout`` is 0 while the fabric domain is in reset. This departs from
the AHB-Lite rule that HREADYOUT is high during reset. The integration must
therefore not route ``hready`` through this slave while ``hresetn`` is
asserted, or else must hold the bus master in reset too. With ``hready``
from this slave, an access that starts in the first cycle after
``hresetn`` rises waits and completes at the fifth ``hclk`` edge after the
release. Where another slave holds ``hready`` high, the address phase is
taken before the slave's synchronized reset ends, and the access completes
at the fourth edge (the registers run checks its response and data). A
transfer whose address phase falls still earlier in the reset completes
with no effect. No run checks that case.

Two neighbours must act on ``rst_n`` too, because neither port carries a
tag that would let the unit recognise stale traffic.

- The L1's return path to this unit must be reset by the same ``rst_n``.
  Responses in flight are dropped there, and no word of a request made
  before the reset is presented after it (review finding R7).
- The intersection unit must drop the leaves it holds from this unit and
  its outstanding t_max updates for them when ``rst_n`` is asserted, so
  that no stale update reaches a new ray in a reused slot (review finding
  S3).


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - a fill and a packet read of one set
     - The fill never writes the set between the packet's two reads. A
       packet that reads the set while the fill is under way misses and is
       replayed later. A packet that hits always gets the four words of one
       node.
   * - two misses on one set, different nodes
     - The second waits without an L1 request until the packet of the
       first has read its node. It then replays once, misses, and only
       then requests its node, so the L1 sees at most one request per set
       at a time.
   * - two misses on one node
     - The misses are not merged. The second waits, replays after the
       first has read the node, and hits without a request of its own.
   * - invalidate during traffic
     - The clear waits until no request is in flight and every requested
       node has arrived, and no new request goes out meanwhile. Packets
       that read before the clear use the old contents, and every read
       after it fetches from memory again. Which rays see which version
       is free.
   * - INVALIDATE written while pending
     - It may merge with the pending invalidate. Software that needs a
       clear after a given point writes once INVALIDATE reads 0.
   * - a t_max update and the ray's resume
     - The ray resumes only after the new t_max is written, so every test
       after the update uses the new value.
   * - a dispatch and an update for one slot in one cycle
     - If the slot is idle the dispatch is taken and the update is dropped
       (the new ray is not waiting). Otherwise the dispatch is dropped and
       the update is judged on its own.
   * - a dispatch into a busy slot
     - Dropped and counted in DROP_DISP. The ray in the slot goes on
       unchanged.
   * - a dispatch before the slot's done transfer
     - Either dropped or taken, depending on whether the slot has already
       become idle. After the done transfer a dispatch is always taken.
   * - a stray t_max update, a second update for one leaf, or one for an
       idle slot
     - Dropped and counted in DROP_TMAX, with no other effect.
   * - a done with ``done_ready`` low for a long time
     - ``done_valid`` and ``done_data`` hold. Further ending rays wait
       inside, their slots stay busy and their dispatches are dropped.
       Other rays go on, and the leaf and t_max ports keep working.
   * - ``leaf_ready`` low for long spells
     - The leaf buffer fills and the unit stalls. Dispatches and t_max
       updates are still taken and written, and nothing is lost. Traversal
       goes on when leaves drain.
   * - ``l1_rsp_ready`` low
     - The L1 holds its word. Requests and fills of other sets wait.
   * - BVH_BASE or enable changed with rays inside
     - Requests after the change use the new base, and cached nodes stay.
       Clearing enable stops only dispatches.


Scan
====

In the shift mode ``scan_en`` is 1, both clocks run at 10 ns and the
sixteen chains shift from ``scan_in[i]`` to ``scan_out[i]``. Each chain is
in one clock domain. The scan flops have only an inverted output, so the
value at ``scan_out[i]`` is inverted once for each flop of the chain.
Chains 0 to 14 are in the ``clk`` domain and chain 15 in the ``hclk``
domain. The chain lengths are those of the stitched netlist.
In the functional mode ``scan_en`` must be 0 and ``scan_in`` is ignored.
The shift mode may be entered at any time. It leaves the state arbitrary,
so both resets must follow it before functional use.
