r01: first synthesis and the choice of CHILD_TESTERS
====================================================

Both levels were synthesized at full size at 888.889 ps in LVT at SS, with registers kept under their RTL
names, and then placed (run r02). The counts with four child testers:

============================== ============= =============== =================== ==========
Level                          Estimate      Synthesized     Placed (tree, hold,  Sign-off
                                                             repair included)     ceiling
============================== ============= =============== =================== ==========
``rtu_tile``                   25,000        34,890          37,474              75,000
``rtu_top``, own logic         16,000        83,099          116,369             48,000
All levels (8 tiles and top)   216,000                       416,161
============================== ============= =============== =================== ==========

The tile synthesized at two testers to 23,195 cells (unit synthesis of the tile alone, same settings), which
would give about 8 x 25,000 + 116,369, or some 316,000 placed cells.

The plan's rule sets CHILD_TESTERS to the value whose placed count comes nearest 216,000, which would be 2.
We keep 4. The total misses 216,000 at every setting because the top's own logic is five times its estimate,
not because of the tiles, and at two testers the peak rate is 2.0 ray-node tests per cycle, so the goal of 3.6
in the specification's limits could never be met. The choice is reported by the ID register and printed by the
bench (``FIGURE child_testers 4``).

The top's size comes from state that the plan fixes: 512 rays of per-ray state, eight ready queues of 20 places
with 23-bit node indices, the node cache capture and beat registers, and eight lanes of stack logic. ASAP7's
flip-flop has only an inverted output, so most registers cost a second cell. Two passes of size reduction took
the lane side from 53,927 to 36,115 cells and the packet side from 28,144 to 25,173 (unit synthesis), which is
what this run contains. The top stays over its ceiling and is listed in ``signoff/pending``.
