r02 and r03: first placement of the tile and the top
====================================================

Both levels went through floorplan, macro and pin placement, power grid, scan swap, global placement, scan
stitching by location, clock tree and repair (``make place-tile``, ``make place-top``) at RTL commit b9da6e8.
Figures are at SS from the placement session, with 5% derates and 27 ps setup uncertainty.

=========================== =================== ====================
Figure                      ``rtu_tile``        ``rtu_top``
=========================== =================== ====================
Outline                     105.57 x 116.91 um  468.29 x 360.45 um
Utilization                 58.7%               78.8% (tiles and macros in)
Placed cells                37,474              116,369
Registers                   5,437               17,639
Buffers added               2,362               32,700
WNS / TNS                   0 / 0               -395.8 ps / -452.7 ns
Hold slack                  +12.5 ps            +1.0 ps
Clock latency               269 to 289 ps       293 to 638 ps
SLVT share                  3.9%                20.4%
=========================== =================== ====================

The tile met its period after repair; before repair it was 140 ps short, into the enable of its first clock
gate. The top missed by 396 ps. Its failing endpoints by unit and the causes read from the paths:

============================================ ========= ========== =====================================================
Unit                                         Endpoints Worst (ps) Cause
============================================ ========= ========== =====================================================
``u_lane_unit.u_leaf_port``                  51        -422       ``leaf_ready`` (356 ps budget) straight into a clock gate's enable
``u_lane_unit.u_dispatch``                   1,680     -346       ``disp_valid`` and ``disp_data`` into place write enables and gate enables
``u_lane_unit.g_lane``                       253       -189       ray-state clock-gate enables after the dispatch check
``u_packet_unit.u_issue``                    59        -192       ``pkt_entry`` launched from a late, gated clock branch
``u_packet_unit.u_gatherer``                 928       -126       leader compare, match and removal into the queue registers
============================================ ========= ========== =====================================================

The fixes that follow are RTL changes: register the port inputs before any enable or clock gate, drive the tile
pins from registers on the ungated clock, and split the gatherer's match from the queue write. The top's clock
skew (345 ps) comes from the stock tree balancing clock-gate branches, SRAM pins and tile pins coarsely; the
planned trunk with one tap under each tile pair is not built yet.

Checks that ran on these placements: the constraint, macro and supply checks of the tile's first placement
(``make gpl-tile``), the equivalence of the stitched tile netlist with the RTL (proved, about 10 s), the
floorplan check on both levels and the early sign-off checks. Not run: routing, extraction, the FF corner at the
top, power and IR drop.
