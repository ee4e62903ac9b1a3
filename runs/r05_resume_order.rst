r05: resume order and the gatherer's wait
=========================================

After the dispatch fix of r04 the workload still measured 2.07 ray-node tests per cycle. Probes in a private
copy of the RTL, over the steady window of about 12,400 cycles, showed:

- Packets held 4.36 rays on average (sizes 1 to 8 occurred 313, 1131, 1021, 338, 511, 853, 109 and 1290
  times), while 95% of decision slots issued.
- Groups broke into fixed pieces, typically lanes {0,1,2}, {3,4,5} and {6,7}, which followed each other down
  the same path and never rejoined. In 4008 of 5566 packets all members had arrived in the same cycle.
- Each lane reached its 20 traversing rays in 91% of cycles, and 22 to 42 rays per lane waited to resume.
  Each lane's round-robin resume picker chose its own order, so a group's rays entered the queues hundreds of
  cycles apart.
- The head timer counted from the queue last going empty, which never happened in the window, so every head
  counted as aged and partial packets issued at once.

The fix (commit a8bd9f8): rays resume in the order their writes completed, through a FIFO in each lane; the
head wait restarts when a new ray reaches the head; a leader is chosen in every step and decided on in the
next, with a rest of PACKET_PERIOD - 1 steps after each issue.

=================================== ======== =========
Variant                             Figure   Note
=================================== ======== =========
before (0093a7f)                    2.074
picker re-chooses every cycle       1.969    dropped
head timer restart alone            1.708    dropped
resume in arrival order alone       2.658    lane 7 falls behind
arrival order and timer restart     3.023
and a decision in every step        3.241    adopted
and a leaf buffer of 6, mark 5      3.227    dropped
=================================== ======== =========

What is left: 8.4% of the window is stalled by leaf bursts of eight through a one-leaf-per-cycle port; 350
decision steps waited on a partial packet whose leader hid complete groups behind it (only queue heads lead);
383 steps found no free miss entry, because the bench's 1,500-cycle warm-up leaves cache misses inside the
window (L1 requests per 1,000 cycles run 48, 51, 37, 21, 8, 2, 2). Over cycles 6,000 to 14,000, with the cache
warm, the rate averages 3.39. The resume FIFOs cost about 3,000 flops across the lanes. The figure stands in
the pending list against 3.6.
