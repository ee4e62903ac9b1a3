============================
Muscovite-RTU design review
============================

The plan was reviewed against the requirements before the RTL was written,
by reviewers who had no part in it. Each finding was worked through as a
concrete case, and the plan, now the specification, carries every fix. A
second review of the revised plan gave findings S1 to S6. Runs of the
testbench are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Eight rays on one root arrive one per cycle. With matching at the
       queue heads and immediate issue they leave as five packets (0.8
       tests per cycle), and every leaf and update round trip splits them
       again.
     - The gatherer matches the leader's node against every queued ray of
       every lane and may hold a partial packet for 8 cycles while fuller
       packets issue. The specification states the workload's coherence.
     - ``+test=workload`` (throughput figure), ``+test=packets``,
       ``make target-throughput`` (sustained figure)
   * - R2
     - high
     - Setting CHILD_TESTERS by cell count can choose 3 or 2 testers,
       whose peak (2.67 or 2.0) fails a goal of 3.6. Hold buffers on the
       5,480 SRAM inputs alone could add about 27,000 placed cells.
     - The goal is 90% of the chosen setting's peak and is restated with
       it. The count that sets the parameter includes placement's
       additions, and the SRAM clocks are tapped early to save hold
       buffers.
     - run record of the first synthesis and placement, ID register
       printed by the testbench
   * - R3
     - high
     - A ray with four stack entries gets a frame of three hits. Its first
       child leaves, the ray ends with overflow, the SM reuses the slot,
       and the escaped child or its late update corrupts the new ray.
     - Overflow is decided before the first child is taken, and an
       overflowing frame sends only the done. Updates for rays not
       waiting and dispatches into busy slots are dropped and counted.
     - ``+test=overflow``
   * - R4
     - high
     - The intersection unit holds ``leaf_ready`` low until its update is
       taken. The stalled unit cannot write the update, ``tmax_ready``
       falls, and nothing moves again.
     - Dispatches and updates are taken into per-ray state. The ray write
       channel runs outside the stall. Resumes wait for a place and no
       stall, and count in the buffers' headroom.
     - ``+test=intersect``
   * - R5
     - high
     - Entry 5 is read, the stall rises, a t_max read-modify-write of entry
       9 uses the port, and the frame for 5 is built from 9's data. A
       fill write changes the node macro's output the same way.
     - Every SRAM read is captured on the next edge whatever the stall, and
       the stall holds only later stages.
     - ``+test=stall_pulses``
   * - R6
     - high
     - The kit's model of the node cache macro ORs new data into the old.
       The first fill from X stays X, and a refill with another tag reads
       a false hit with corrupted boxes.
     - The project models all three macros with a plain overwrite.
     - ``+test=refill``, four-state reset check
   * - R7
     - high
     - A miss is outstanding when ``rst_n`` alone resets the unit. The L1
       later returns the old node's words for the first new request, and a
       wrong node is cached under a new tag.
     - The interface requires ``rst_n`` to reset the L1's return path to
       the unit. Stale updates after a reset are dropped by the per-ray
       state.
     - ``+test=reset_miss``
   * - R8
     - medium
     - With 12 places and a loop of about 20 cycles a lane has two spare
       places. A burst of misses on one node holds them until the fill,
       and other rays cannot enter.
     - Queues of 16 places plus one for each miss entry, derived in the
       specification.
     - ``+test=cold_cache``
   * - R9
     - high
     - Budgets of 50% in the top and 35% in the tile leave 133 ps for
       clock-to-Q, setup, uncertainty, OCV and skew. With 100 ps of skew
       the broadcast misses by about 155 ps in flat timing while each
       level meets its own share.
     - Top register to tile pin 35%, tile pin to capture 30% less the
       clock gate's earlier clock, 35% reserve, and at most 40 ps of skew
       between these registers.
     - flat timing at SS
   * - R10
     - medium
     - At FF a beat path to a near tile has about 54 ps of minimum delay.
       With the tile clock 100 ps late it misses hold by about 59 ps, and
       padding inside the tile costs setup in all eight copies.
     - The 40 ps skew bound applies to hold at FF too.
     - flat timing at FF
   * - R11
     - medium
     - Cell ceilings of 50,000 and 32,000 let a tile of 75,000 cells pass,
       which cannot fit the outline at 58%. A period limit of 0.8889 ns
       let an SDC of 888.9 ps pass.
     - The period limit is 0.888889 ns. The ceilings stay at twice the
       estimates, and the size is held by the placed-cell count against
       216,000 and the tile outline at 58%.
     - cell-count script, the period in every sign-off run
   * - R12
     - medium
     - 292 L1 pins over a 10 um channel need a 34 nm pitch, below the
       finest vertical pitch of 36 nm, and all their wires would crowd one
       channel.
     - L1 pins on M7 at two-track spacing over about 40 um centred on the
       channel, routed over tiles 1 and 2. South-edge pins are spread the
       same way.
     - floorplan check script, the top's global route
   * - S1
     - high
     - A burst of updates with the end flag ends many rays at once while
       ``done_ready`` is low, and their dones overflow the done buffer.
     - An ending ray waits in END_PENDING, and its done is written only
       when the buffer has a place.
     - ``+test=done_backpressure``
   * - S2
     - high
     - The translation rounds to nearest, so a ray starting just inside a
       box plane appears on the plane and a true hit is lost (scale 1,
       node origin x = −200, box 0 to 200 in x and 0 to 10 in y, ray
       origin x = −2^-18, y = −2^-19, direction (1, 1, 1)).
     - The translated origin is widened by one ulp each way before the
       directed rounding.
     - ``+test=fp_special`` against the exact arithmetic
   * - S3
     - high
     - After ``rst_n`` alone the intersection unit returns a stale update,
       which a new ray in the same slot, waiting for its own update,
       accepts.
     - The interface requires the intersection unit and its return path
       to drop outstanding leaves and updates on ``rst_n``, as for the L1.
     - ``+test=reset_miss`` (the intersection model drops its held
       updates, and a stale one is counted as dropped)
   * - S4
     - high
     - Missed nodes that share a set evict each other before their
       replays read them, forever.
     - One outstanding fill per set. A later miss on the set waits without
       a request until the earlier packet has read its node.
     - ``+test=refill`` with eight nodes on one set
   * - S5
     - medium
     - The top's IR check states no current for the tiles, so the drop
       through the top's mesh to them is not judged.
     - Each tile counts at its own full-load power from its sign-off run,
       which sign-off uses by default for a hardened block.
     - the top's IR check
   * - S6
     - high
     - The L1 output budget leaves 284 ps from the ``clk`` pin, which must
       also hold the clock insertion delay that the plan did not count.
     - Every port budget counts from the mean clock arrival at the
       registers, and the SM's tree leads the unit's clock by that
       arrival, planned at 270 ps with the tile's insertion delay limited
       to 150 ps.
     - the port budgets in sign-off's timing, and the insertion delays
       (runs r10, r25 and r26); open

Status of the coverage
======================

Every testbench run named above passes. For R1 the sustained run of the workload (run r28) shows a weakness of
the 8-cycle wait: a lane whose rays trail their groups stays behind them, and the rate falls to about 1.1 tests per
cycle, which 31 of 42 seeds reached within 600,000 cycles; it stands in the pending list (specification, section
Workload and throughput). Flat timing across both levels passes at SS and FF in both modes on the
routed layouts of run r23, with 37.6 ps (SS) and 29.1 ps (FF) of skew between the beat and stall registers and the
tile flops that capture them (R9, R10). The top's IR check in the whole sign-off run on r23 counts each tile at its
own full-load power and passes with 1.68% on VDD and 1.50% on VSS (S5). S6 is open. Every port meets its budget
counted from the mean clock arrival, but the SM must lead the unit's clock by 540.1 ps at SS against the 270 ps
planned, since the routed tile's insertion delay is 238.6 ps against 150 ps, and three attempts on it missed (runs
r10, r25 and r26, described in the run r24 record). For R11 the placed cell count, 512,725 against about 216,000
(runs r17 and r23), stands in the pending list, and the floorplan check holds the tile's utilization in CI.
