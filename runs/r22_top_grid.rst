r21 and r22: the top's power grid for the 2% drop limit
=======================================================

Run r19 missed the top's static IR drop limit of 2% (specification, section IR drop): 5.81% on VDD and 3.31% on
VSS. This record reads where the drop came from in the ir group's own maps of r19, says what the grid of the top
now does about each cause, and gives the sign-off figures of the layout built with it (r22).

Where r19's drop came from
--------------------------

Read from the ir group's current and voltage maps of r19 (``build/signoff/rtu_top/ir``, the r19 run of record):

- The stack macros (fakeregfile_128x64, 8.4 x 33.6 um, 7.2 mW each). With M8 straps at a 20 um pitch, one VDD
  strap crossed each macro, and the macro's current went up three M5 straps (its own grid's, at a 2.98 um pitch)
  and three five-row M5 to M8 via stacks, 3.2 to 3.8 mA a stack. The M5 runs of up to 19 um to that one strap and
  the stacks gave the 4.8 to 5.8% of the eight southern macros.
- The tiles. Drop analysis takes a hard block's current in at the middle of each of its supply pins: on each of a
  tile's M5 straps, at the tile's middle row (64.26 and 317.79 um). The nearest M8 straps were 9 to 11 um away, so
  about 0.5 mA a strap ran that far on 0.12 um of M5 (3.2%, the same at every tile).
- The band's cells under the node cache. The rows' last rail lies on the edge of the macros' placement halo
  (146.88 um), where the band's M5 straps stopped: that rail got no via to M5 under the four node cache macros and
  was fed along M1 and M2 from up to 100 um away (VSS, 3.3% at (274.5, 146.9) um).
- The M8 straps themselves, 1.6 um wide, carry a stack macro's current up to 10 um to the next M9 strap.

The earlier record of r19 compared its tiles with the ir group run alone on r17's layout, where every tile read
0.0%, and took the difference for the cost of the five-row stacks. That comparison does not hold: in that run the
tiles were given 0 W (the power input totalled 207 mW, against 411 mW in r19), so no tile current flowed. The
tiles' 3.2% in r19 is the M5 run from their middle row, not the stacks.

The grid
--------

``flow/top/pdn.tcl`` (commit 53e6e0a):

- M8 and M9 straps at a 10 um pitch in place of 20 um, still 1.6 um wide with 1 um spacing: the M5 runs to the
  mesh and the mesh's own runs to its M9 feed points are half as long, and there are twice as many via stacks.
  The M8 pitch, 10.141 um, is 1/25 of the distance between the two tile rows' middles, and its offset puts a VSS
  and a VDD strap 1.3 um either side of each tile's middle row.
- The SRAMs' own M5 straps at a 1.488 um pitch in place of 2.976 um: five pairs over a stack macro.
- The band's straps stop 1 um short of an SRAM, inside its 2.16 um placement halo, so the rows' last rail gets its
  vias.

The stacks keep to five rows of cuts (M6.W.2) and every via is of a kind that the grid had before. The variants
were compared first in scratch sessions outside the repository, which rebuilt the grid on r19's routed database
and ran OpenROAD's drop analysis with the r19 power group's cell powers and sign-off's layer resistances (these
estimates are not sign-off figures, and the scratch scripts are not kept). Rebuilt unchanged there, the grid read
4.57% on VDD against sign-off's 5.81%, so the estimates served to rank the variants only:

=============================================================== ============ ============
Grid (scratch estimate on r19's layout)                          VDD          VSS
=============================================================== ============ ============
As in r19, rebuilt                                               4.57%        not run
M8 10.141 um, M9 10 um                                           1.17%        3.05%
M8 19.502 um aligned to the tiles' middle rows, M9 10 um         2.28%        not run
M8 10.141 um, M9 10 um, straps 1 um from the SRAMs               1.17%        1.54%
the same with the SRAMs' M5 at a 1.488 um pitch (taken)          1.13%        1.32%
=============================================================== ============ ============

A layout with the first variant alone (r21, scratch) routed with no router marker; its sign-off drop was not
finished, since the taken variant replaced it.

r22: the layout with the new grid
---------------------------------

The layout was built from commit 53e6e0a with ``make route-top`` from the floorplan's grid stage on (the tile
and the synthesis unchanged): 172,005 cells at the top, 23,252 um2, 292 gcell edges over the adjusted capacity
at global route (all with free tracks), 0 router markers and 0 wiring faults. The flow read +10.95 ps of setup and
+5.23 ps of hold at the end. Sign-off, each group named (``runs/signoff/rtu_top_r22.txt``):

- ``--only ir,slack,electrical,power,parasitics,grid,routing,antenna,macros -j 5``: slack passed 42 of 42 items,
  with +19.1 ps of setup (functional mode, SS, a dispatch slot register into lane 6's ray write data) and +2.5 ps
  of hold (FF, tmax_data[6] into the t_max buffer); electrical 13 of 13, parasitics 3 of 3, grid 7 of 7, power 4
  of 4, routing 6 of 6, macros 15 of 15; antenna not applicable. Its ir group read 1.09% on VDD and 1.22% on VSS,
  but with the tiles at 0 W (205.95 mW in all), and nothing in the run failed on it; the power group's note says
  that rtu_tile's power is only what its Liberty states. Those figures do not judge the grid.
- ``--only ir -j 6`` again with the tile's whole sign-off run (r17, SIGNOFF PASS, the same tile GDS and RTL) in
  place: the same 1.09% on VDD with the tiles again at 0 W, and so with ``--only ir,levels``. The whole run of
  r19 counted each tile at its own run's 25.4 mW. The cause: the tile's GDS in r22's build had been written again
  by the merge and differed from the one that the tile's sign-off run judged in its date records alone (1,080
  bytes, the same size), so the top did not take that run as the tile's. The GDS merge writes the time into each
  structure, so a rebuilt GDS needs the tile's run again; writing the GDS without dates would end that. A run of
  ``--only ir,levels -j 14`` with the judged file copied back counted each tile at its run's power (409 mW in
  all) and passed: 1.15% on VDD (8.1 mV) and 1.23% on VSS (8.6 mV), worst at the tiles' pins, against 2%
  (2,296 s); levels passed 1 of 1. The two IR rows left the pending list.
- ``--only lvs`` (in a run with drc, stopped after lvs for a faster drc run): 7 of 7.
- ``--only drc -j 10``: 3 of 3 items passed on 390 of the die's 1,950 windows (5,447 s).

Own checks on the final netlists, DEFs and the final stage's parasitics (the tile is r17's):

- Flat timing passes in both modes at SS and FF.
- Scan shift passes through the 16 chains of the top.
- Channels 9.99 um; SLVT share 0.72% / 14.99% / 5.55%; tile utilization 59.8% routed; step bound met (15 cycles on
  three runs); placed cells 507,509 (8 x 41,938 + 172,005): missed, as before.
- Stalled standard-cell power: 21.8 mW stalled against 231.0 mW at full load, 9.5% of the macro (limit 15%).
- Skew, with the final stage's extracted parasitics as ``make signoff`` now reads them: 155.0 ps across all
  registers of both levels (limit 100 ps) and 69.5 ps from the beat and stall registers to the tile capture flops
  (limit 40 ps), both missed. Read with parasitics estimated from the placement, as the figures of record were up
  to r20, the same layout gives 58.0 ps and 51.4 ps.

Skew read from extracted parasitics
-----------------------------------

``make signoff`` read skew with parasitics estimated from the placement on the routed DEFs, while flat timing
read the final stage's extracted ones. Read from the extracted parasitics, r20 has 120.9 ps across all registers
and 54.8 ps on the beat and stall paths (its figures of record were 59.0 ps and 29.8 ps), so both limits were
missed before this grid as well. The top's own registers spread over 503 to 604 ps on r20 and 529 to 646 ps on
r22, and the tiles' clock pins over 247.1 to 257.8 ps and 255.5 to 271.8 ps: the trunk and the tree builder's
trees under its taps are balanced on estimated wires, and the routed clock wires differ from the estimate,
probably more so with twice the via stacks in the way on M6 and M7 (not measured apart). On r22 the latest
registers are the dispatch input
buffer's (2,700 registers, a mean of 577 ps and up to 646 ps), the lanes' means lie at 551 to 563 ps, and the
tile registers start at 491 ps. ``make signoff`` now reads skew from the extracted
parasitics (commit cbf0c34). Both skew rows are back in the pending list. Flat timing of the beat, lane enable and
stall paths passes at SS and FF in both modes on r22.

Other sign-off groups
---------------------

The groups routing, clocks, sdc, constrained, exceptions, levels, goals and faults were started on r20 alone
(``--only``, -j 6, from 09:00). They had reported nothing after two and a half hours, its timing audits being the
slow part, and the run was stopped to free memory for r22's ir group. A run of clocks, sdc, constrained,
exceptions, levels, goals and faults on r22 (-j 6, from about 12:05) was stopped at 12:44 with nothing reported,
to give the ir run the cores. Of these groups only routing and levels have passed on a top layout (r22).
