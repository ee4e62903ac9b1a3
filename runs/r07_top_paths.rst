r07: the top after the port, lane, queue and stall fixes
========================================================

Between r06 and this run the RTL took the port inputs off enables (two-place leaf and done output buffers, a
dispatch input register, a t_max buffer written under its registered ready), cut the sum behind the stack read,
delayed the queue removal by one cycle, copied the stall register once per tile pair, and split the wide dispatch
registers under 64-flop gates with registered enables. One further change was tried and dropped: moving the leaf
index sum to the write side of the leaf buffer cost a cycle on every leaf round trip, and the workload fell to
2.965 (3.199 with a deeper leaf buffer, which then left the stall_pulses run short of stall cycles).

Placed at SS at commit ba213dd:

====================== =============== ===============
Figure                 r06 (3ff7ad5)   r07 (ba213dd)
====================== =============== ===============
WNS                    -297 ps         -138 ps
TNS                    -40.3 ns        -8.9 ns
Hold slack             +2.9 ps         +1.9 ps
Placed cells           113,577         115,916
Registers              17,894          21,395
Synthesized cells      79,081          85,835
Workload figure        3.241           3.241
====================== =============== ===============

The worst paths left: ``done_ready`` into the done event flop (-138 ps), lane stage 1 into the stack macros'
address pins (-133 and -120 ps, the stacks being clocked 20 ps early), and ``tmax_ready`` to its port (-137 ps).
The tile placed at WNS 0 with 36,838 cells. The top's WNS is still outside the trial target of -44 ps and stands
in the pending list.
