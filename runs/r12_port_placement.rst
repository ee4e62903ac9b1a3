r12: the top's port logic placed by its pins
============================================

The worst paths of r07 all touched a port, and the port logic sat far from its pins: the done output buffer at the
east edge for a port on the west edge, the t_max buffer's ready flop 417 um from its pin, the leaf output buffer
near the west edge for a port on the east. Both global placement calls of the top ran with ``-skip_io``, which
makes the placer ignore the pins, so nothing pulled a port's registers towards them. Without the flag the port
registers now sit by their edges, and the paths that r07 listed close or shrink to a few picoseconds.

The RTL changed in the same round, each change cutting a path of r07 or of the first runs without the flag:

- The stack read address of a frame no longer passes through the operation select before the 64-way depth select,
  and a resume takes its depth from the resume FIFO, which now stores it beside the entry when the ray's write
  completes (a waiting ray's depth no longer changes, and the RTL asserts that the stored depth is the one used).
  A first version looked the depth up from the tile's ``frame_entry`` at capture. It put the select on the frame
  path from the tile, which has only the 311 ps that the tile's output budget leaves, and missed by 84 ps.
- The done choice is registered before the chosen ray's status is read.
- The dispatch input register is a two-place buffer by the west pins, whose ready comes from its own count and a
  registered copy of the enable, so no signal from the lanes reaches ``disp_ready``.
- The leaf index is summed between the leaf output buffer and the pins, off the merge of the lanes.
- The leaf and update buffers in each lane write their free place whenever they have room, which keeps the stack
  read and the state select off their clock gates.
- The event counters add in two halves with the upper half's successor in a register.
- The done transfer is registered once beside its pin before it travels to the counters.

Two-place port stages for the done and t_max ports were tried as well. Each adds a cycle to its round trip, and
with them the workload fell to 2.96 to 3.05, so they were dropped. The workload figure reacts strongly to
single-cycle changes: a version that read the done status in the cycle of the choice, with no added latency,
gave 3.068, and the registered choice above gives 3.365.

Placed at SS with the tile's placed views (``make place-top``):

====================== =============== ===============
Figure                 r07 (ba213dd)   r12
====================== =============== ===============
WNS                    -138 ps         -67 ps
TNS                    -8.9 ns         -2.07 ns
Hold slack             +1.9 ps         +8.2 ps
Placed cells           115,916         129,762
Registers              21,395          23,397
Synthesized cells      85,835          87,677
Workload figure        3.241           3.365
====================== =============== ===============

What is left is mostly the clock. The stock tree has 15 to 18 levels and latencies from about 660 to 800 ps at
the top's registers, and that spread sets the worst paths now: ``l1_req_addr`` to its port (-67 ps, with a
launch 100 ps later than the mean that the port budget is measured from), the t_max buffer's head into the lanes'
state clock gates (-65 ps), and the gatherer's leader into the issue registers (-20 ps). The same spread brings
41,302 buffers into the placed top, most of them for hold. The mutants check passed on this RTL with two
survivors: a resume depth bit stuck at 0 in lane 7 (no run resumes a lane-7 ray at depth 4) and the done
picker's group order, which the documents leave free.
