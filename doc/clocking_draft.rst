Clock tree
==========

The compute clock enters at the ``clk`` pin in the middle of the south edge. A trunk of BUFx12 buffers, placed
by the placement script from the positions of the die, the clock pin and the tiles (``g_tile[i].u_tile``), runs
straight up the channel between tiles 5 and 6 to the centre of the band. From there one branch buffer runs east
and one west, each to the middle of its two tile pairs, and each branch feeds two taps, one under each tile pair.
Every path from the pin to a tap has the same buffers and the same wire length, so the four taps see the clock
within a few picoseconds of each other.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Stage
     - Where
     - Drives
   * - ``clock_trunk_0``
     - inside the port ring, above ``clk``
     - the trunk up the channel
   * - ``clock_trunk_1``, ``clock_trunk_2``
     - the channel between tiles 5 and 6, at most 90 um apart, the last at the band centre
     - the two branch buffers
   * - ``clock_branch_west``, ``clock_branch_east``
     - the band centre line, midway between the two tile pairs of each half
     - two taps
   * - ``clock_tap_k``
     - the band centre line, under tile pair *k* (tiles *k* and *k*\ +4)
     - the clock pins of both tiles, and the column's leaf buffer
   * - ``clock_leaf_k``
     - beside the tap
     - the tree of column *k*: every register, clock gate and macro of the band nearest that tile pair

The tree builder grows the leaves in two passes. It first builds a tree behind every clock gate, and then a tree
below each leaf buffer, which it balances against the gated branches that are already in place. It builds
nothing on the trunk itself. The trunk is estimated on M6 and M7, where it will be routed.

After the trees are built, three steps line the levels up.

1. Each column's registers are brought to the latest column's mean arrival, within 12 ps, by BUFx4 pads ahead of
   its leaf buffer.
2. The SRAM clock pins get their own buffers, tapped from their column's tree early enough that the macros see the
   clock about 40 ps (node cache) or 20 ps (stacks) before the registers around them. This covers the macros'
   50 ps hold requirement without chains of hold buffers.
3. Each tile's clock pin gets BUFx4 pads until its arrival plus the tile's own insertion delay (271 ps on average
   at the tile's placement) meets the mean arrival of the top's registers.

The tile and its own tree are unchanged. Its clock pin sits at the middle of the edge that faces the band, so the
tap is at most about 55 um away.

Early clocks
------------

Two groups are clocked early on purpose. The SRAM pins are described above. The tile's own clock gates, including
those that the stall and the lane enables drive, see the clock up to 171 ps (SS) before the mean of the tile's
capture flops, and the budget of the stall from the tile pin to a clock gate is shortened by that difference.

The L1 output registers (``l1_req_valid``, ``l1_req_addr``, ``l1_rsp_ready``) stay on their column's leaf. The
placement script can give them a chain of their own from the clock entry (``CLOCK_EARLY_BUFFER``), and that was
tried. With three SLVT stages over the 350 um from the south pin to the north edge, they were clocked at 168 to
202 ps, about 400 ps before the other registers. The paths into them then failed by up to 318 ps (the request
address sum and ``l1_rsp_valid`` into ``l1_rsp_ready``), and because ``l1_req_valid`` and ``l1_rsp_ready`` also
feed the top's own registers, hold repair put about a dozen buffers on those nets, which made the port paths
slower than from the leaf. An early clock for these ports therefore needs two changes in the RTL first: a copy of
each output register that drives only its port, and the request address computed a cycle ahead.

Counted from the edge at the ``clk`` pin, as the section L1 output budget and insertion delay does, the L1
outputs miss by about 530 ps with the registers on the leaf. The constraints count the port budgets from the mean
clock arrival at the registers, and there these ports meet. The three stages of the trial chain and their wires
took 120 to 175 ps over the 350 um from the south pin to the north edge, so the 120 ps of insertion delay that the
L1 output budget leaves is out of reach from a clock pin on the south edge in any case.

Skew and timing across the levels
---------------------------------

Two checks of the project's own measure what neither level sees alone. Both read the placed layouts of both levels
by default, and take a sign-off run's netlists and parasitics in their place through make variables.

``make skew`` writes the clock arrival (midway between early and late) at every register of the top and of the
tile, at SS and at FF, each level in its own session. A tile register's arrival is its arrival inside the tile
plus the arrival at that tile's clock pin at the top, for each of the eight tiles. The check fails where the
arrivals at all these registers spread over more than 100 ps, or where the beat, lane-enable and stall registers
of the top and the tile flops that capture them spread over more than 40 ps (review findings R9 and R10). The
tile's clock gates among those endpoints are reported beside the second figure, since their early clock is
budgeted. Macros are not counted. ``make check-skew-fails`` shows that the check rejects the bad arrivals in
``tests/cases``.

``make flat-timing`` links the top's netlist with the tile's netlist for all eight copies, reads the top's
parasitics and the tile's for each copy, and times the whole macro with the top's constraints, setup at SS and hold
at FF, in the functional and the shift mode. It reports the worst path of each group of tile pins (beat, lane
enables, stall, ray read, ray write, frame, and scan in the shift mode) and fails on a negative slack in any group,
on a group with no path, and on a missing input (``make check-flat-timing-fails``). Until the levels are routed,
the parasitics are estimated from the placement, and the output says so.

Results
-------

The figures below come from run r10, with parasitics estimated from the placement.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - Limit
     - SS
     - FF
   * - spread of all register arrivals, top and tiles
     - 100 ps
     - 56.9 ps
     - 50.8 ps
   * - spread of beat and stall registers and tile capture flops
     - 40 ps
     - 30.1 ps
     - 23.7 ps
   * - worst beat path, setup (SS) and hold (FF)
     - 0 ps
     - +99.0 ps
     - +67.0 ps
   * - worst lane-enable path
     - 0 ps
     - +169.4 ps
     - +124.3 ps
   * - worst stall path
     - 0 ps
     - +192.2 ps
     - +77.5 ps

Every path across the tile boundary has positive slack in both modes. The registers on port paths lie within 29 ps
of the mean of all registers at SS and within 33 ps at FF, the latest being the dispatch input registers behind
their gates at the band's west end. The stock tree kept every port register within 21 ps.
