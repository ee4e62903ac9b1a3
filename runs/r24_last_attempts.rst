r24 to r26: last attempts on the top's size and on review finding S6
=====================================================================

After the whole sign-off runs on r23, three targets still asked for changes to the RTL: the top's size, the
workload's throughput and review finding S6 (the L1 output budget counted from the ``clk`` pin). A target that
three different, well-founded attempts have missed stays listed with its best figure and cause, and work goes on.
Throughput had its three attempts (r04, r05, r11). Size had two, the two passes of size reduction in r01, and S6
one, the early clock chain of r10. The runs below are the remaining attempts. None of them is kept, and the RTL is
frozen as r23 was built from it.

All three ran on the RTL and scripts of commit ea95980, whose RTL equals r23's. Each worked in a scratch copy of
the build, and nothing from them is committed but this record.

r24: synthesis with inferred clock gates (size)
-----------------------------------------------

Much of the top's logic is storage: 23,167 registers, 13,862 output inverters (ASAP7's flip-flop has only an
inverted output), and the multiplexers that load and read them. The attempt let synthesis turn register enables
into clock gates (ICGx1, at least four bits to a gate), which removes the load multiplexer in front of each gated
bit. Everything else was as in r23's synthesis.

================== =========== ===========
Cells              r23         r24
================== =========== ===========
All (synthesis)    86,392      82,926
DFFHQNx1           23,167      23,246
INVx1              13,862      13,069
ICGx1              1,678       2,740
AO32x1             9,735       9,862
================== =========== ===========

Synthesis put in 1,062 gates for 6,319 bits and left 724 bits in sets too small to gate. The count fell by 4%,
against the 44% that the limit of 48,000 asks. What stays is the storage itself and the multiplexers that read
it. By synthesis's own attribution, 18% of the gates come from the dispatch buffer and another 9% from its eight
indexed reads of 256 out of 2,048 bits, 11% from the lanes' resume order lists (576 bits each) and 7% from the
ready queues (460 bits each). These arrays would fit in SRAM, but the specification counts 28 macros and every one
of them is in use, so the size target stays open at sign-off's 86,127 cells (r23). The gates are not kept: they
would add 1,062 clock nets to balance within the skew budgets of review findings R9 and R10 for 4% fewer cells.

r25: the tile's clock tree in SLVT with larger clusters (S6, tile part)
-----------------------------------------------------------------------

S6 gives the tile at most 150 ps of insertion delay at SS. The routed tile of r23 has 238.6 ps (mean clock arrival
at its registers with extracted parasitics). The tile was taken through placement eight times, once as in r23 and
otherwise with other cells and settings for its clock tree. The figures are mean, earliest and latest clock arrival
at the tile's 5,438 registers at SS, with parasitics estimated from the placement, and the worst setup slack at
that point.

============================================================ ======= ======= ======= ==========
Clock tree                                                   Mean    Min     Max     Setup
============================================================ ======= ======= ======= ==========
LVT BUFx4, x8, x12, root BUFx12 (as r23)                     263.2   229.0   278.4   +28.0
SLVT BUFx4, x8, x12, root BUFx12                             231.5   197.2   246.7   +27.2
SLVT BUFx8 to x24, root BUFx24, 64 sinks a cluster           207.5   184.2   219.0   +13.2
the same, clusters at most 80 um across                      215.6   177.4   226.0   +12.0
the same as the third, slew aimed at 60 ps                   209.9   174.7   220.8   +14.1
============================================================ ======= ======= ======= ==========

A longer distance between tree buffers (100 um) changed nothing. With 150 um, clusters up to 120 um across gave
212.1 ps, and a slew aimed at 80 ps 225.8 ps. In the best variant the clock reaches the output of a stage's clock
gate after 106 ps (two buffers and the gate), and the tree builder then puts four levels of buffers under each gate
at about 29 ps each. In r23 the routed tile read 25 ps below its placement, so the best variant would come to about
183 ps routed. That is an estimate, since none of these variants was routed, and it is still 33 ps above the 150 ps
that S6 asks. The variant is not kept: it halves the tile's setup margin, and a tile that is faster on its own
gains nothing at the top while the L1 output registers there cannot be clocked early (r26).

r26: L1 port registers on an early chain, with twins and the request address a cycle ahead (S6, top part)
---------------------------------------------------------------------------------------------------------

Run r10 clocked the L1 output registers early and found the paths into them failing by up to 319 ps, and named two
RTL changes that would have to come first. This attempt made both, as a trial that is not committed:

- In the L1 fill unit the sum of the BVH base and the node index is registered a cycle ahead of the port, and a new
  request enters that stage only when it is empty.
- ``l1_req_valid``, ``l1_req_addr`` and ``l1_rsp_ready`` are registers that drive only their pins. The unit's own
  logic reads twin registers that stay on the ordinary tree, so that no early register feeds the top's logic.

The top was then synthesized and placed with the early chain switched on (``CLOCK_EARLY_BUFFER`` set to three SLVT
BUFx16f stages) and r23's tile views. The figures come from one script on both placements, at SS, with the clock
nets estimated on M6 as in the flow.

=============================================================== ==================== ====================
Placement at SS                                                 r23                  r26
=============================================================== ==================== ====================
Clock arrival at the 34 L1 port registers                       590 to 604 ps        176 to 198 ps
Mean clock arrival at the top's registers                       588.1 ps             619.2 ps
Worst path into the port registers, constraints as committed    +15.4 ps             −340.9 ps
Request address into the port registers                         (r10: −319 ps)       +29.2 ps
L1 outputs counted from the ``clk`` pin, budget 284 ps          −575.1 ps            −626.9 ps
Hold buffers on that worst output path                          0                    24
Flow's own WNS and TNS at the end of placement                  −71.6 ps, −0.09 ns   −304.7 ps, −2.23 ns
=============================================================== ==================== ====================

The address sum now meets. The two paths that fail are ``l1_rsp_valid`` into ``l1_rsp_ready`` (−340.9 ps) and
``l1_req_ready`` into ``l1_req_valid`` (−302.2 ps). Each port register of a valid/ready pair must read the other
side's signal in the same cycle, and the specification's limits count the L1 inputs, like all ports, from the mean
clock arrival at the registers. They arrive 578 ps after that mean, which is already about 120 ps after the early
register's next clock edge. The outputs fare no better. Their minimum of 0 ps, also counted from the mean, asks an
early register's output to change no sooner than that mean, about 430 ps after the early edge, so hold repair put
up to 24 buffers on each output path, and the outputs counted from the ``clk`` pin came out later than with the
registers on their leaf.

Counting the L1 ports from the ``clk`` pin at both ends would not help either, because each of the 258 L1 inputs
would then need about 590 ps of hold delay to its capture registers on the ordinary tree. S6 can only be met with an
ordinary tree near the 270 ps that the plan's budget assumed (specification, section L1 output budget and
insertion delay), and the top's registers sit near 590 ps, behind the trunk, the tap pads and the tile's own
238.6 ps, to which the top's leaves are balanced.

The trial RTL passed 15 of the top's 16 bench runs (``signoff run signoff/rtu_top.toml --only bench``). The run
``stall_pulses`` failed its own check that stalls happened often enough (478 stalled cycles against the 500 it
requires), and the workload gave 3.261 ray-node tests per cycle against r23's 3.365, because every miss request
leaves a cycle later. Mutants, coverage and equivalence were not run on it.

What stays open
---------------

================================== ============================== =====================================
Target                             Attempts                       Best figure
================================== ============================== =====================================
Top size, 48,000 cells             r01 (two passes), r24          86,127 cells (r23, sign-off's count)
Workload throughput, 3.6           r04, r05, r11                  3.365 (r23)
S6, L1 outputs from the ``clk``    r10, r25, r26                  −575 ps at placement (r23), tile
pin and tile insertion 150 ps                                     238.6 ps routed (r23t)
================================== ============================== =====================================

Each stays in ``signoff/pending``. The RTL is frozen (specification, section Cell count and outline).
