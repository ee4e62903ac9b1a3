r09: a first route of the top
=============================

The top was routed from its current placement (RTL of feef3a0) on the views of the routed tile of r08 (commit
451610c, before the tile's port buffers), to give a first GDS and the sign-off's list of faults. It is not a
candidate for sign-off. Its placement with hold repaired at FF and every port buffered reads WNS -234 ps and TNS
-26.7 ns at SS, against -138 ps in r07, and holds 122,000 cells at 79% of the band and ring.

Two faults of the flow stopped the first tries:

- The detailed router found no access to 4,494 macro pins: the stack regfiles, the node cache and the tiles' own
  pins lay between their layers' tracks. Each macro now moves by whole sites and rows to the nearest place where
  every signal pin is on a track (the tiles by 0.216 um in x).
- Global routing overflowed on 8 to 13% of the die, up to 146% of what detailed routing can fill near the band's
  middle, and a repair on the global routes ran for over 25 minutes without finishing its first round. The top is
  therefore routed with the overflow accepted, without repair, and with the router stopped at 40 minutes.

.. code-block:: text

   router markers after routing: 5272
   rtu_top: 5273 router markers, 66 wiring faults

The router ended after 26 minutes with 5,273 markers (1,684 shorts, 1,291 end-of-line keep-outs, 1,180 metal
spacings, 572 end-of-line spacings, 409 cut spacings and a few others) and 66 wiring faults. The GDS was written
anyway, and ``make route-top`` fails after it. Timing on the extracted wires, without any repair after placement:

======================= =========================== ===========================
Figure                  placed                      routed
======================= =========================== ===========================
WNS at SS               -234 ps                     -400 ps
TNS at SS               -26.7 ns                    -171.3 ns
Hold at FF              +1.0 ps                     -51.3 ps
Global-route overflow   n/a                         693 tracks on gcell edges over
                                                    the adjusted capacity, none
                                                    short of free tracks
Router markers          n/a                         5,273
Standard-cell area      17,911 um2                  18,030 um2
Placed cells            120,581                     122,034
======================= =========================== ===========================

The congestion is the first thing to mend: the band between the tile rows carries the node beat, the stacks and the
lane logic at 79%, and the top's own logic is five times its estimate (see the pending list). Note that the placed
WNS of -234 ps is worse than r07's -138 ps, which stands in the pending list: this placement repairs hold at FF
(22,000 hold buffers, mostly on scan hops), buffers every port, and times the tiles by their routed views.

The sign-off run on this layout (every group but drc, 3 jobs) had not ended when this record was written. Of the
checks that had, lock, design, placement, coverage, bench and power passed, and size stayed open as listed. The others
failed on items that the layout does not decide (``signoff/rtu_top_r09.txt`` has the lines):

- structure: 44 constant outputs and 22 unread inputs, without [[allow]] entries.
- equiv and rtl: the tiles' 64 scan inputs are tied low in the RTL and stitched into the chains by layout, and
  [[inserted]] takes only ports. rtl also left 32 registers (the lanes' ``rw_data`` bits) undecided.
- crossings: 327 crossings between clk, hclk and the asynchronous resets have no [[crossing]] entry.
- gatesim: the synthesized netlist passed every run. The routed netlist failed from two of its three random starts,
  on the tile's assertion that packet reads never come in consecutive cycles. The cause is not found yet.

Slack, clocks, electrical, routing, grid, IR drop, LVS and the record had not reported, and drc was stopped
after 25 minutes: the deck cut the die into 356 windows and took over 2 minutes each on 2 threads. Each failure
stands in the pending list.
