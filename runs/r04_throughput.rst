r04: workload throughput
========================

The bench's workload run (64 groups of eight rays, one per lane, each group sharing origin, direction and t_max
so that its rays follow one node path) measured 1.75 ray-node tests per cycle at RTL commit 10fa322, against the
goal of 3.6.

The packets run showed the cause first: eight rays offered back to back were taken at cycles 84, 85, 91, 92,
98, 99, 105 and 106, because the dispatch buffer had two places, each held until its fourth row word had left.
The group spread over 23 cycles, past the gatherer's 8-cycle wait, and left as packets of 4.1 rays on average.
With one dispatch place per lane (commit 0093a7f) the eight rays are taken in 8 cycles and every packet of the
packets run is full.

============================== =========== ===========
Figure                         10fa322     0093a7f
============================== =========== ===========
ray_node_tests_per_cycle       1.753       2.074
packet_fullness (packets run)  4.148       8.000
group_dispatch_cycles          23          8
============================== =========== ===========

The workload is still below its goal; the remaining limit is under study and the figure stands in
``signoff/pending``.
