r23: the tiles' clocks balanced with the routed tile's own insertion delay
==========================================================================

Run r22 missed both skew limits (specification, section Clock skew; review findings R9 and R10) with the final
stage's extracted parasitics: 155.0 ps across the registers of both levels against 100 ps, and 69.5 ps from the
beat and stall registers to the tile flops that capture them against 40 ps. This record reads where the skew came
from, says what changed, lists the trials that were not kept, and gives the figures of the layout built with the
change (r23).

Where r22's skew came from
--------------------------

Read from the project's arrivals at SS on r22's final layout, once with the extracted parasitics and once with
parasitics estimated from the placement (``make arrivals``, the same DEF):

- The tiles came early. The top padded each tile clock pin until the pin's arrival plus the tile's insertion delay
  met the mean arrival at the beat and stall registers. The insertion delay was a fixed 271 ps, the mean register
  latency of the placed tile. The routed tile's registers have 244.3 ps on average with its extracted parasitics
  (235.4 to 258.0 ps), so every tile's registers came about 27 ps ahead of the top's; the tile pins themselves
  also read 7 ps earlier on average with extracted parasitics than estimated (15 ps at tiles 3 and 7). The tile
  registers started at 491 ps, the top's at 529 ps.
- The top's own registers came out, on average, where the tree was balanced for them: 1.9 ps later with
  extracted parasitics than estimated, but from 18.6 ps earlier to 80.6 ps later one by one. The late tail was the
  dispatch input buffer's (2,700 registers, up to 646 ps, against 578 ps estimated at most). Each of its 64-bit
  words sits behind one clock gate whose registers spread over about 160 by 115 um. In the latest, one BUFx24
  drives eleven leaf buffers over 145 by 96 um; its routed net is 414 um long, mostly on M6 and M7, against about
  260 um in the estimate, and the router's tree takes the latest leaf buffer, 38 um from the driver, round a path
  of about 170 um: 70 ps of wire delay with extracted parasitics against about 11 ps estimated.

Parasitics estimated from the global routes (a scratch session on r22's placement, not kept) followed the
extracted arrivals one by one far better (a spread of 8.1 ps against 13.4 ps from the placement) and showed the
dispatch tail, but stood about 39 ps later throughout.

What changed
------------

- Each level's view step writes the mean clock arrival at its registers beside its Liberty,
  ``DESIGN_insertion_SS.txt``: from the final stage's extracted parasitics in the hand-off views (238.6 ps for the
  routed tile, about 6 ps less than the skew check's 244.3 ps; the views' constraints give the clock port no
  driving cell, the likely cause, not measured apart), from the placement in the placed tile's views. The top's placement stage reads the tile's
  figure in place of the fixed 271 ps (commit f594d35).
- The GDS merge writes no dates, so that the same layout gives the same GDS (commit 1ebbd94). Up to r22 a rebuilt
  tile GDS differed from the one that the tile's sign-off run had judged, and the top then took the tiles at 0 W
  in power and IR drop. The tile's whole sign-off run was made again on the new GDS (below).

Trials not kept
---------------

Each was a whole top layout from the synthesis on, in a scratch copy of the build, with the insertion delay as
above:

- ``-distance_between_buffers 50`` for the tree builder, to keep the dispatch words' nets short: the gated trees
  grew to 316 ps of latency (176 ps before), the column trees to 416 ps, and the registers' mean latency from 554
  to 663 ps, so that five pads a tile pin left the tiles 62 ps short. Stopped at global routing.
- ``-clone_clock_gates``: the tree builder copied no gate, and the placement equalled r23's. Stopped at global
  routing.
- Estimates from the final stage's extraction rules from the tree on (``set_extraction_rules_file -flow`` in the
  placement and global routing stages): 102.4 ps across both levels and 63.0 ps beat/stall to tile capture at SS
  with extracted parasitics, and -35.5 ps of setup at the flow's end. Not kept.
- In the scratch session on r22's placement, a Steiner alpha of 0.8 for the clock nets in global routing took
  r22's latest register from 665 to 633 ps in the global-route estimate, but the spread of all registers stayed
  (561 to 674 ps without it, 562 to 680 ps with it). Not tried in a layout.

r23
---

The tile is r17's layout, merged again without dates; its whole sign-off run on that GDS passed (SIGNOFF PASS, 28
checks passed, 34 minutes at -j 5, setup +34.5 ps, hold +7.3 ps, 25.4 mW, unchanged). The top was built from commit
f594d35 with ``make route-top`` from the synthesis on (the synthesis itself unchanged): each tile clock pin got two
BUFx2 pads (none in r22), 177,221 cells at the top, 23,804 um2 of standard cells (sign-off's figure), 215 gcell
edges over the adjusted capacity at the end of global routing (all with free tracks), 0 router markers and 0 wiring
faults. The flow read +5.12 ps of setup and +6.54 ps of hold at its end.

Own checks on the final netlists, DEFs and the final stage's extracted parasitics:

- Skew at SS: 93.8 ps across the registers of both levels (limit 100 ps; earliest 518.4 ps in lane 7's resume
  order, latest 612.3 ps in the dispatch input buffer), and 37.6 ps from the beat and stall registers to the tile
  capture flops (limit 40 ps). At FF: 85.3 ps and 29.1 ps. The tiles' clock pins lie at 291.8 to 310.3 ps, the top's
  registers at 518.4 to 612.3 ps. Both met, with little room: the dispatch tail remains.
- Flat timing passes in both modes at SS and FF; the tightest setup paths are the beat into tile 0 (+20.5 ps) and
  the ray write data (+13.9 ps), the tightest hold the frame data out of tile 4 (+36.1 ps).
- Scan shift passes through the 16 chains of the top.
- Channels 9.99 um; SLVT share 0.72% / 16.52% / 6.18%; placed cells 512,725 (8 x 41,938 + 177,221): missed, as
  before.
- Stalled standard-cell power (``make target-stalled-power``, four power runs of sign-off on the final layouts):
  21.99 mW stalled against 232.64 mW at full load, 9.5% of the macro (limit 15%).

Sign-off of r23
---------------

Each group named, in runs of their own with ``--only`` (``runs/signoff/rtu_top_r23.txt``), with the tile's whole
run r23t under ``build/signoff/rtu_tile``:

- slack 42 of 42 (+3.4 ps of setup in the functional mode at SS, a stack macro's read data into lane 3's ray
  state; +5.4 ps of hold at FF, ``l1_req_ready`` into the ``l1_req_valid`` register), electrical 13 of 13,
  parasitics 3 of 3, corners 11 of 11 (4,258 s at -j 6), and in the same run, after the timing audits of both
  modes at SS (about an hour each), clocks 16 of 16, sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3
  (11,352 s). These four had not reported on a top layout before.
- The setup path of +3.4 ps (``timing/func/SS/setup.rpt`` of that run) starts at lane 3's second stack macro, at
  the band's east end (440.4, 216.0 um), whose clock pin sees 563.9 ps through the east branch, tap 3 and three
  pad buffers, and ends at lane 3's ray state register of ray 14 at (125.1, 80.2) um, clocked at 507.0 ps through
  the west branch (both with the 5% derates). The launch thus comes 57 ps after the capture, where the SRAM taps
  are meant to clock the macros early against the registers beside them, and the data runs about 450 um
  (Manhattan): 240 ps from the macro's clock to its read data, then 556 ps through 15 cells, 8 of them buffers
  for slew and wire length. The four other paths of the clock group in the report (+5.6 to +6.4 ps) start at the
  same macro. Read from the report only; no change was tried.
- ir 2 of 2: 1.68% on VDD (11.8 mV) and 1.50% on VSS (10.5 mV) against 2%, with each tile at its own run's 25.36
  mW (410.5 mW in all). The worst points moved from the tiles' pins (r22, 1.15% and 1.23%) into the band: VDD at
  (427.7, 232.5) um near its east end, VSS at (187.6, 191.7) um beside the trunk's tap for column 1. Both are the
  first cells of rows that start beside a macro: the VDD point in the 12 um of rows between lane 3's two stack
  macros (a clock leaf buffer and a ready queue register there), the VSS point at the east edge of node cache
  macro 0. Read afterwards from the check's voltage files; no change was tried, since the limit is met, and r22's
  files are no longer at hand to compare.
- power 4 of 4, drc 3 of 3 (390 of 1,950 windows), lvs 7 of 7, grid 7 of 7, routing 6 of 6, macros 15 of 15,
  placement 4 of 4, structure 7 of 7, levels 1 of 1 (5,815 s at -j 9).
- design 14 of 14, equiv 6 of 6, rtl 6 of 6, crossings 8 of 8, gatesim 24 of 24; size open on its pending row
  (86,127 cells against 48,000).
- bench 16 of 16; goals open on its pending row (3.365 ray-node tests a cycle against 3.6); faults not
  applicable (no fault listed).

Not applicable: antenna, frozen and rebuilt (``--only antenna,frozen,rebuilt``). Not run on the layout: lock,
coverage and mutants, which judge the RTL alone; the CI run of commit f594d35 passes them. Not run in these runs:
record, which needs a whole run (made afterwards, below).

Whole sign-off run of r23
-------------------------

The whole run was made afterwards on the same layout, from commit d283a64 (documents only changed since f594d35),
with ``signoff run signoff/rtu_top.toml -j 12 --record`` and the tile's whole run r23t beside it
(``runs/signoff/rtu_top_r23_whole.txt``, output in full). It ends in SIGNOFF OPEN: 27 groups passed, size and goals
stand open on their pending rows with the same figures (86,127 cells; 3.365 ray-node tests a cycle), and frozen,
antenna, rebuilt and faults have nothing to judge. Every figure repeats the runs above: setup +3.4 ps, hold +5.4 ps,
410.5 mW, 23,804 um2 of cells, and lock, coverage and mutants pass on the layout's RTL too. record wrote the top's
33 figures to ``runs/signoff.csv`` for the first time and so compared nothing (N/A); the next whole run compares
with them. The run took 17,810 s at -j 12: the timing audits of the two modes at SS ran one after the other on one
core from about 2.3 h into the run (70 and 82 minutes), and a CI run of the project went beside it for 45 minutes.
