r17: the whole sign-off run at both levels on the clean route
==============================================================

Run r16 left the top's sign-off run unfinished, with four causes found: the clock trunk's nets shared their
buffers' names, which the command's netlist reader refuses (power, drop, parasitics); a tile assertion fired from a
random start before reset had acted (every gate-level run); rst_n had the tester's input delay in shift mode
(recovery -3.7 ns); and the DRC deck had not ended. Run r17 is the same layout with these mended:

- The trunk nets are named apart from their buffers (commit ad10979).
- The ray table's checks in the tile wait until reset_n has been low at a clock edge (commits 1eb1eb0 and 7413cee).
  The flag that holds them is plain RTL that feeds only the checks, so synthesis removes it: the tile's synthesized
  netlist and its routed DEF are byte-identical to r16's.
- rst_n and hresetn get no input delay in shift mode, as in the functional mode (commit f755838).

``make route-top`` at eight threads (commit f755838) gave the top of r16 again: 174,640 cells, 0 router markers,
0 wiring faults, and the flow's final timing +6.1 ps setup at SS and +5.0 ps hold at FF.

The tile's sign-off run
-----------------------

``signoff run signoff/rtu_tile.toml -j 14 --record`` at commit 7413cee: SIGNOFF PASS, 27 checks passed (setup
+34.5 ps, hold +7.3 ps, 25.36 mW), in 17.5 minutes. An earlier start at commit 1eb1eb0 failed the design check,
since the flag then stood under a switch on synthesis, which the design rules allow for assertions alone; it was
stopped and the flag made plain RTL. The excerpt is ``signoff/rtu_tile_r17.txt``.

The top's sign-off run
----------------------

``signoff run signoff/rtu_top.toml -j 13`` at commit 7413cee, every group including the DRC deck, ran for 165
minutes and was then killed by the kernel when the machine ran out of memory: its own process held 15 GB, and a
second top run (r18, below), a CI rehearsal and two power runs had been started beside it. By then it had reported
22 groups; they are in ``signoff/rtu_top_r17.txt``, with the figures below. The groups it had not reported (ir,
macros, routing, lvs, clocks, sdc, constrained, exceptions, levels, goals, faults) were started again on their own
(``--only``, twelve cores, ``--out build/signoff/rtu_top_r17b``) on the same files. In its first 52 minutes it reported lvs, which
passed (7 of 7 items); the other ten (ir, macros, routing, clocks, sdc, constrained, exceptions, levels, goals,
faults) had not reported when this record was written, and are not judged here. So the top has no whole run with
a verdict yet. What the run found:

- Passed now: gate-level runs (all twelve runs on the synthesized and on the final netlist, each from three
  random starts and from all ones), power (410.2 mW on the workload, each tile counted at its own 25.36 mW),
  parasitics, and slack in both modes at every corner, shift-mode recovery included. The least setup slack is
  +4.0 ps (functional mode, SS, l1_rsp_data into the L1 fill unit's word buffer, the inputs that r18 below misses)
  and the least hold slack +2.8 ps (FF, between two registers of the dispatch buffer), both from the slack group's
  reports. Structure and crossings passed as well; their old rows from r09 only had to leave the pending list,
  which the command asks for itself.
- DRC: the deck ran 390 of the die's 1,950 windows in about 90 minutes. One rule that stock blocks do not break
  fails: M6.W.2, M6 at most 640 nm across its direction, with 783 markers. They sit on the VDD and VSS pairs of M5
  straps where they cross the M8 mesh. pdngen stacks fourteen rows of cuts from M5 to M8 under a 1.6 um strap, and
  the stack's M6 landing (46 nm by 1.54 um) then runs 1.54 um across M6's direction. The 251,847 markers of the 15
  rules that stock blocks break too are not judged.
- Still open as before: the top's size, the throughput goal, the 64 tile scan_in pins that the RTL ties low and
  layout stitches (equiv and rtl), and 31 of 23,397 registers that the proof against the RTL leaves undecided.

The DRC fix, tried and not taken
--------------------------------

Limiting the M5 to M8 connections to five rows of cuts (``add_pdn_connect ... -max_rows 5``) gives an M6 landing
of 510 nm. A full top layout with that change in a scratch build (r18, eight threads) routed with 0 markers and 0
wiring faults, but placement and routing moved with the new via stacks, the top grew to 178,926 cells, and the
flow's final timing missed setup by 8.95 ps at SS on the L1 response inputs (l1_rsp_data into the fill unit's
word buffer), whose capture registers are clocked 96 ps before the mean arrival that the port budget counts from
and carry eight hold buffers each. Its own sign-off run was stopped to give the repeat of r17's last groups the
memory, after 246 of its 390 DRC windows, which held no M6.W.2 marker. The change is left for the next layout
round, with a cure for those inputs; the main build stays on the r17 layout.

Own checks on the routed layouts
--------------------------------

All on the final netlists, DEFs and the flow's parasitics of r17 (``scripts/signoff.sh``'s steps, run one by one):

========================================================= ================ ================
Figure                                                    SS               FF
========================================================= ================ ================
Skew, all registers of both levels (limit 100 ps)         52.6 ps          45.6 ps
Beat and stall registers to tile capture (limit 40 ps)    30.3 ps          20.9 ps
Flat timing, beat / lane enable / stall, setup            +16.7 / +137.8 / +95.7 ps
Flat timing, beat / lane enable / stall, hold                              +84.1 / +121.5 / +98.3 ps
========================================================= ================ ================

- Flat timing passes in both modes at SS and FF; the least slack is the ray write path into the tiles, +15.1 ps.
- Scan shift passes through the 8 chains of the tile and the 16 chains of the top. The top's check first failed
  with 22 "structure faults": the check followed a scan enable back through at most 64 cells, and repair had strung
  68 buffers in series between scan_en and 22 flops of the top. The bound now only stops a loop (commit 313cfee), and
  the check prints the longest enable path of each level: 68 cells at the top, 11 in the tile. The shift and
  capture switch is timed in neither mode, so those 68 buffers are a weakness, not a failure.
- The four-state reset check passes: 1,798 clk and 638 hclk cycles, no control output unknown after reset.
- Channels 9.99 um, SLVT share 0.7% / 14.7% / 5.5%, tile utilization met, the 18-cycle bound met (15 cycles on
  the stall-pulse and cold-cache runs).
- Placed cells 510,144 against about 216,000, missed as in r16.
- Stalled standard-cell power: 9.6% of full load for the whole macro (22.2 mW against 232.3 mW: each tile 0.510
  against 20.632 mW, the top 18.146 against 67.260 mW), against 15%. The top's two power runs (steady and stall
  windows) were repeated from a copy of the repository whose pending list no longer held the power row, since the
  check script refuses a report whose power check failed, and the first pair failed on that stale row alone.

Where the top's buffers come from
---------------------------------

Run r16 left unread why repair on the top's global routes inserted 38,391 buffers. Its log on r17 says: repair
found 24 slew violations, 7,216 long wires and 24,663 nets into or over the tiles whose edges it sharpens against
switching neighbours, and put 38,391 buffers on 31,578 nets; setup repair then resized 20,627 cells, and hold
repair added 13,243 buffers. Setup before that repair was -180 ps at SS on the global routes, against -51 ps on
the placement's estimate. The tiles alone hold 335,504 cells, so the count of 216,000 is missed whatever the top's
repair does.
