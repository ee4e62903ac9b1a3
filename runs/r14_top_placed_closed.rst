r14: the top placed with its timing met at SS
=============================================

Three RTL changes after r12 took the top's placement to a WNS of 0 at SS (the placement session's own figure) with
the clock trunk of r10:

- An accepted t_max update checks WAIT_TMAX at the ray itself, so the lane's 64-way state select no longer reaches
  the rays' clock gates (-46 ps before).
- The issue stage loads the packet's node and entries in every step, so only its valid flops wait for the gatherer's
  decision (-60 ps before).
- A new packet reserves its miss entry in the step after its decision, together with the copy of its rays, so the
  entries' state no longer waits for the compare of the leader against the 160 queue places (-54 ps before). The
  decision rests in that step, and an assertion checks that no packet issues before the last one has its entry.

The tile clock pins are now balanced to the mean of the beat and stall registers with BUFx2 pads. In the run before
this one that gave 31 ps between those registers and the tile flops that capture them. Here the top's tree came out
about 45 ps earlier, and the tile pins, which take no pad at all now, arrive later than that target, so the spread
is 52.8 ps against the 40 ps of review finding R9. The pads can only delay a pin, so the beat and stall registers
would need a later clock of their own. Flat timing across both levels passes the broadcast paths with room (setup
+132.5 ps at SS, hold +53.6 ps at FF), but the skew check fails, and the row stands in the pending list.

Placed at SS at commit 26aa9d1 (``make place-top``, ``make skew``, ``make flat-timing``), parasitics estimated from
the placement:

========================================================= =============== ===============
Figure                                                    r12 (f97f1c3)   r14 (26aa9d1)
========================================================= =============== ===============
WNS, placement session / fresh session                    -67 ps          0 / -22.7 ps
TNS, placement session / fresh session                    -2.07 ns        0 / -0.21 ns
Hold slack                                                +8.2 ps         +10.5 ps
Placed cells                                              129,762         127,118
Buffers                                                   41,302          39,466
Skew, all registers of both levels (SS, limit 100)        not run         57.7 ps
Beat and stall registers to tile capture (SS, limit 40)   not run         52.8 ps, fails
Flat timing, beat, lane enable, stall (setup SS)          not run         +132.5, +132.6, +224.1 ps
Flat timing, same paths (hold FF)                         not run         +53.6, +117.8, +84.5 ps
Workload figure                                           3.365           3.365
========================================================= =============== ===============

The fresh session re-estimates the wires and reads -22.7 ps, on lane stage 1 into the stack macros' read enable and
address. The mutants check passed on the RTL of 6bfe0bc with the same two survivors as r12. This placement repairs
hold at SS only; the routing flow merged after it repairs hold at FF as well, which adds buffers (run r08).
