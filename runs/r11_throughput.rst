r11: leader choice and deferred candidates (a study, not adopted)
=================================================================

This study ran on the RTL of commit feef3a0. Its best change is not in the RTL: it adds logic to the gatherer's
decision, which became the top's worst path once the lane paths were cut (run r14), and it gained about 0.1 on the
mean of 24 bench seeds, less than the spread between seeds. The record stays for its measurements of where the
workload loses time.

After r05 the workload measured 3.241 ray-node tests per cycle with the sign-off command's seed. That figure
turned out to be one of the better ones. The Verilator seed (``+verilator+seed+N``) only sets the initial values
that the reset clears, so it leaves the figure unchanged, and we varied the bench's own seed (``+seed=N``), which
draws the rays. Over seeds 1 to 24 the workload at commit feef3a0 averages 3.082, from 2.822 to 3.337.

Cause
-----

Counters bound into a private build of the same RTL counted what every step of the steady window did. Averaged
over the 24 seeds, a window of 12,528 cycles held:

- 1,010 stalled cycles (leaf bursts, as in r05)
- 4,965 new packets and 103 replays, with 7.61 rays per packet
- 718 decision steps that waited on a partial packet of young rays
- 332 decision steps without a free miss entry
- 266 partial packets, issued because their leader had aged

In every waiting step some other node had a full packet queued, and in more than half of them that node was at
the head of a queue. The waits came from the leader choice. Below age 8 the leader was the next head in round-robin
order, so a group that was still arriving, or a piece of a group that had fallen apart, was tried again in step
after step, each time for nothing. Tracing the partial packets of seed 4 showed how pieces behave. A group
loses one lane's ray, and the two pieces then follow the same node path about 70 cycles apart (median of 177
pairs). Both wait 8 cycles at every node, so they never rejoin. We did not trace where the ray first falls behind.
One candidate is the lane side's resume, which waits while the lane's TRAVERSING count is at its limit.

Change tried
------------

The oldest candidate now leads, whatever its age, because the group that has waited longest is the one most likely
to be complete. A waiting decision defers every lane whose head matched the leader's node. Such a lane offers its
second place (at age 0, below every head) until a new ray reaches its head, and nothing once the second place has
waited too. An aged head leads regardless, so no ray waits longer than before (specification, section Gatherer).

=================================== ======== ======== ======== ===========================
Variant                             Seed 1   Mean     Lowest   Note
=================================== ======== ======== ======== ===========================
before (feef3a0)                    3.241    3.082    2.822
oldest candidate leads              3.191    3.072    2.784    dropped
deferral alone, heads only          3.022    3.127    2.957    dropped
oldest leads and deferral           3.222    3.135    2.762    dropped
and the second place is offered     3.308    3.178    2.899    best, not adopted
same, second place after removal    3.319    3.206    2.992    dropped, 564 more cells
oldest, deferral, heads fall back   3.302    3.117    2.768    dropped
best, no rest without an entry      3.170    3.180    3.009    dropped
=================================== ======== ======== ======== ===========================

The mean is over seeds 1 to 24, and its standard error is about 0.02 to 0.03. Letting deferred heads lead when no
other candidate is left turned idle steps back into waiting ones. Without a rest after a step that found no free
miss entry, the steps without an entry double (636) and nothing else changes, because an entry frees no sooner.
The best change shows in the counters, per window and averaged over the seeds:

=================================== ========== ==========
Counter                             before     after
=================================== ========== ==========
new packets                         4,965      5,089
waiting decision steps              718        453
partial packets issued by age       266        212
rays per packet                     7.61       7.66
steps without a free miss entry     332        329
stalled cycles                      1,010      1,031
=================================== ========== ==========

We also tried letting the second piece of a split group leave at once when the first piece had left with the
other lanes shortly before. It never fired, because the pieces are about 70 cycles apart, not the 16 steps that
the trial allowed.

Synthesis of the packet unit alone, with the project's synthesis script and only the compute clock constrained,
gives the cost:

::

  before: 30004 cells, 7370 of them registers, area 15403.0; the clock of 889 ps is met with 4 ps to spare
  after:  30871 cells, 7386 of them registers, area 15449.3; the clock of 889 ps is met with 0 ps to spare

The worst path of the unit after the change runs from the node cache's read flag into the test count of the issue
pipeline, which the change does not touch. The added logic is 867 cells (2.9% of the unit). The leader choice gains
one 2:1 node select per lane ahead of the existing winner select, and the deferral bits load from the match flags
that the decision already computes, so no new compare feeds a wide select in the same cycle.

Synthesis of the whole top with ``make synth-top`` gives 86,249 cells (21,411 registers) against 85,835 (21,395
registers) at feef3a0, and misses its clock estimate by 24 ps against 28 ps before, on the same path from the L1
request register to its port. The sign-off command's size check counts 85,941 logic cells, 86,221 in all.

What is left
------------

The figure is still below 3.6 with every seed, and most of what remains is outside the gatherer. Stalls from leaf
bursts take 8% of the window. Misses left over from the bench's 1,500-cycle warm-up fill the miss entries in about
330 decision steps, each followed by a rest step. A hit packet holds its entry for three cycles after its issue, so
at full rate only three entries are left for misses. Groups that have fallen apart by a few loops leave as two
partial packets at every node. Even with no waiting step and no partial packet, the stalls and the missing entries
would hold seed 1 near 3.4.

The sign-off command's design and bench groups passed with the change (16 of 16 bench items, figure 3.308), and so
did its mutants (2 of 2 items). Three mutants survived. One is in that change: a deferral that loads 3 instead of 1
takes the lane out of the leader choice until its head changes or ages, which only slows the workload, and no
bench run bounds the figure. The other two are in the lane unit (the done picker's last group and the dispatch
buffer's lowest free place).

Not run for this record: the top's placement with the change. The timing above is the estimate of synthesis.
