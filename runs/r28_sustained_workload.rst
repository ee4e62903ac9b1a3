r28: the sustained workload, and stalled power against the low state
=====================================================================

The throughput figure in the pending list and the README was 3.365, the workload run's one window of 12,500 cycles
on seed 1, which is what sign-off reads. This run measures the workload on many seeds and for many windows, on the
RTL of commit c1a78ae (the frozen RTL of r23; the bench changes of commit 44b14f2 add ``+windows=N`` and leave the
default run as it was), and measures the stalled power again against the full load of the low state.

Sustained runs
--------------

``make target-throughput`` (commit ce4f566) runs the workload on seeds 1 to 42 for 48 windows of 12,500 cycles
each (600,000 cycles), in the project's simulator with the rate monitor beside the bench, seven runs at a time
(about eight minutes). Every run passed its checks. The check's summary:

.. code-block:: text

   window 1 alone: 2.665 to 3.353, mean 3.073
   windows at or above 1.5: 3.098 tests per cycle over 15517450 cycles
   windows below 1.5: 1.105 tests per cycle over 9711068 cycles
   low state (below 1.5 to the end of the run) reached by 31 of 42 seeds, in window 3 (seed 27), 5 (seed 16),
   7 (seed 6), 7 (seed 36), 9 (seed 3), 9 (seed 19), 9 (seed 41), 13 (seed 5), 13 (seed 31), 14 (seed 1),
   14 (seed 37), 15 (seed 18), 17 (seed 9), 17 (seed 15), 20 (seed 38), 24 (seed 10), 24 (seed 39), 25 (seed 13),
   27 (seed 7), 30 (seed 28), 31 (seed 32), 37 (seed 2), 37 (seed 30), 38 (seed 8), 38 (seed 14), 38 (seed 24),
   39 (seed 25), 42 (seed 26), 46 (seed 33), 47 (seed 17), 48 (seed 34); 0 left it
   last window, mean of the seeds that ended in the low state (31): 3016 packets of 4.59 rays (443 full), 9457
   decision steps, 27 stalled cycles; the fullest lane's queue holds 17.7 rays and 0.1 of its slots are idle, the
   other lanes' 8.1 and 50.5
   last window, mean of the seeds that ended above it (11): 5164 packets of 7.67 rays (4751 full), 6248 decision
   steps, 1088 stalled cycles; the fullest lane's queue holds 12.8 rays and 0.5 of its slots are idle, the other
   lanes' 12.8 and 0.6
   sustained: 2.331 ray-node tests per cycle, 58812383 tests in 25228518 cycles (goal at least 3.6)
   FAULT: the sustained figure 2.331 is below the goal 3.6

The fall is quick once it starts: a seed goes from about 3.1 to about 1.1 over one to three windows, and no
window below 1.5 was followed by one at 1.5 or more. The same runs without the monitor gave the same rates.

Sign-off's simulator (Verilator 5.046) draws other random numbers for a seed, so its seed 1 is not the project
simulator's seed 1. The same bench built in it outside sign-off, with ``+windows=12``, gave:

======== ===========================================================================================
Seed     Windows 1 to 12, tests per cycle
======== ===========================================================================================
1        3.365 3.382 3.270 3.268 3.196 3.304 3.382 2.989 3.024 2.979 3.227 3.077
4        2.747 2.839 2.146 1.266 1.185 1.133 1.160 1.041 1.057 1.121 1.125 1.096
9        3.085 2.094 1.208 1.168 1.137 1.066 1.090 1.106 1.094 1.059 1.113 1.075
======== ===========================================================================================

Where the rate is limited
-------------------------

The rate monitor's lines for one run that falls (project simulator, seed 3, ``+windows=12``) show the change
within the run:

======= ======= =============== ===== ============= ============ ================================ ===============
Window  Rate    Packets         Full  Decision      Stalled      Mean queued rays, lanes 0 to 7   Idle slots,
                (rays each)           steps         cycles                                        lane 0 / 7
======= ======= =============== ===== ============= ============ ================================ ===============
1       3.041   4,919 (7.72)    4,581 6,180         946          12.7 in every lane               0.4 / 0.5
6       3.082   5,089 (7.59)    4,556 6,368         1,043        13.0 in every lane               0.4 / 0.6
7       2.433   4,487 (6.78)    3,103 7,339         675          14.7 in every lane               1.0 / 0.5
8       1.531   3,510 (5.49)    1,229 8,731         259          16.7, lane 7 16.9                4.5 / 0.3
9       1.128   2,953 (4.77)    476   9,465         81           17.6, lane 7 17.8                21.5 / 0.1
12      1.135   3,070 (4.62)    449   9,407         24           9.9, lane 7 17.7                 51.0 / 0.1
======= ======= =============== ===== ============= ============ ================================ ===============

In the high state every lane's queue holds the same number of rays, because the eight rays of each group move
together, and the unit is stalled by leaf bursts for about 1,000 cycles of each window. In the low state lane 7's
rays trail their groups. They reach each node after the group's rays in the other lanes have left it, so a packet
that lane 7 leads finds few rays of other lanes on its node, and it issues only once its leader has waited 8 cycles
at the head of the queue. The other lanes' slots turn idle one by one, each waiting for its group's ray in lane 7,
since a group is dispatched again only when all eight of its rays are done; when the group is dispatched again,
lane 7 starts behind on it too. The stall is almost gone, so leaf bursts are not what limits the low state.

Trial of a mend, not kept
-------------------------

To test that cause, a copy of the RTL outside the repository was changed in two places: the ready queue gives a
``deep`` output, its place 15 valid (16 rays or more queued), and the gatherer counts a deep lane's head as aged,
so a packet that such a lane leads issues at once::

   head_aged[i] = head_age[i][4] || head_age[i][3] || deep[i];

On the same 42 seeds and 48 windows, with the same check, every run passed and no seed entered the low state:

.. code-block:: text

   window 1 alone: 2.840 to 3.356, mean 3.117
   windows at or above 1.5: 3.148 tests per cycle over 25228518 cycles
   low state (below 1.5 to the end of the run) reached by 0 of 42 seeds; 0 left it
   last window, mean of the seeds that ended above it (42): 5220 packets of 7.54 rays (4615 full), 6227 decision
   steps, 1053 stalled cycles; the fullest lane's queue holds 12.9 rays and 1.3 of its slots are idle, the other
   lanes' 12.9 and 1.3
   sustained: 3.148 ray-node tests per cycle, 79426385 tests in 25228518 cycles (goal at least 3.6)

The change is not in the repository. The RTL is frozen and laid out as r23, a change to it needs a new top layout
and sign-off again at both levels (the top's whole sign-off run on r23 took about five hours), and even with it the
sustained figure stays below 3.6. The trial was run in the project's simulator only; sign-off's bench, coverage and
mutants, synthesis and timing were not run on it.

Stalled power against the low state
-----------------------------------

The stalled-power target compares the stalled window with the workload's full load, and the full load of a
sustained run is the low state's. ``make target-stalled-power`` (commit 0d005f2) therefore takes full load in each
state: the default run's steady window for the high state, and the last window of the run ``+windows=3 +seed=9``
for the low state. In sign-off's gate-level run of that workload on the routed top the windows gave 3.085, 2.094
and 1.208 tests per cycle, as on the RTL. The eight power runs were made on r23's layout with the make target's
commands, four at a time (``runs/signoff/rtu_r28_power.txt``, 713 to 1,336 s each), in mW of standard cells:

======================== ============ ============ ============ ============ ==========================
Full load                Tile, full   Tile,        Top, full    Top,         Macro: stalled against
                         load         stalled      load         stalled      full load
======================== ============ ============ ============ ============ ==========================
high state, steady       20.632       0.510        67.584       17.913       21.991 / 232.642, 9.5%
low state, last window   8.154        0.510        47.979       17.412       21.489 / 113.209, 19.0%
======================== ============ ============ ============ ============ ==========================

The high state's figures are r23's. Against the low state the target is missed: the stalled power is the same and
the full load about half. It stands in the pending list as ``stalled_power``. Against the high state's full load
alone it is met, at 9.5%.

RTL comment
-----------

Commit bb0655d corrects the comment on the resume order in ``rtu_lane``, which said that a group resumes together
in all lanes. Synthesis of the top from it gives r23's netlist byte for byte (SHA-256 d73a4f07...), and the tile's
RTL is unchanged, so layout r23 stands for that commit.
