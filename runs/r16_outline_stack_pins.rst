r16: square tiles, stack pins on phase, and the top routed clean
=================================================================

The top's route in r15 stopped with 3,987 markers over a band at about 80%. The band is what the two tile rows
leave of a 1.3:1 die, so its height follows the tile's shape. We made the tile's core square (``CORE_ASPECT_RATIO``
1.0 in place of 1.11). The tile comes out 112.70 x 112.86 um, the die 496.80 x 382.32 um and the band 140.60 um, 29 um
more than before, for 10% more die area. The tile itself routes clean at 60% and passes the whole sign-off run.

With the wider band the top's core is at 73%, and the router stopped with 2,455 markers. About 2,000 of them sat
at the M4 pins of six of the sixteen stack macros, around 300 on each, while the other ten had almost none. These
macros' pins end 24 nm short of their own M4 supply rails. Comparing the clean and the bad stacks, the clean ones
had their nearest M5 track 12 nm west of a west-facing pin edge, or 14 nm inside an east-facing one. The macro
placement now shifts every stack by whole sites to that phase (``STACK_PIN_PHASE``). A wider logic column between
the stacks (24 um in place of 16) was tried at the same time, and left 3,382 violations after the third pass, so
it was not taken.

The last 55 markers were VDD to VSS spacing on the M8 and M9 straps. Straps 1.6 um wide need 1 um of spacing over
a parallel run of 1.8 um, not 0.4, so the mesh now has 1 um. The top also repairs design, setup and hold on the
global routes and after routing, as the tile does.

================================================= ================ ================ ================
Figure                                            r15 (195d0a5)    square tiles     r16 (9c1320e)
================================================= ================ ================ ================
Top core utilization after placement              80.7%            73.2%            73.2%
Global route overflow                             13% of the die   302 tracks       259 tracks (M6)
Router markers after the final stage              3,987            2,455            0
Wiring faults                                     120              162              0
Setup at SS, routed (flow's extraction)           -126 ps          -43 ps           +6.1 ps
Hold at FF, routed (flow's extraction)            -44.7 ps         -15.2 ps         +5.1 ps
Top cells after routing                           131,144          n/a              174,640
================================================= ================ ================ ================

The square-tile column was routed without repair, as r15 was. The experiments that chose the pin phase and the
column ran with four threads in scratch builds; the r16 column is ``make route-top`` at eight threads in the
project's build.

Own checks on the routed layouts of both levels (``make skew``, ``make flat-timing``):

========================================================= ================ ================
Figure                                                    SS               FF
========================================================= ================ ================
Skew, all registers of both levels (limit 100 ps)         52.6 ps          45.6 ps
Beat and stall registers to tile capture (limit 40 ps)    30.3 ps          20.9 ps
Flat timing, beat / lane enable / stall, setup            +16.7 / +137.8 / +95.7 ps
Flat timing, beat / lane enable / stall, hold                              +84.1 / +121.5 / +98.3 ps
========================================================= ================ ================

The broadcast skew of review finding R9 now passes; in r14 it was 52.8 ps.

What this run leaves open:

- Repair on the global routes inserted 38,391 buffers in 31,578 nets for 24 slew violations, and hold repair
  13,243 more, so the top went from 128,598 cells at placement to 174,640 after routing, and all levels to 510,144
  against about 216,000. The cause of the first figure has not been read yet.
- The beat path into the tiles has 16.7 ps of setup slack in flat timing, the least of the broadcast paths.
- Gate-level runs of the top stop at the first clock edge from the first random start, on the tile's assertion
  that packet reads never come in consecutive cycles. The tile at the top is simulated from its RTL, whose
  assertions run once the tile's registered reset reads high, and a random start can give that register a 1
  before the top's reset has reached it. The assertion has to wait for a reset that has acted; that is a change
  in the tile's RTL and is not made here.
- The trunk buffers of the top's clock gave their output nets their own names. The sign-off command's netlist
  reader refuses a net and an instance of one name, so the top's power, drop and stalled-power checks stopped, and
  its parasitics check found the 14 trunk nets without parasitics. The flow now names those nets apart (commit
  ad10979). A scratch route with that change gave 0 markers and the same slack, but the top has not been signed
  off on it.
- In shift mode rst_n is timed into the reset synchronizers' asynchronous pins and misses recovery by 3.7 ns at SS.
  The functional mode meets setup, hold, recovery and removal at every corner.

The top's sign-off run
----------------------

The whole run without the DRC deck (``signoff run signoff/rtu_top.toml -j 8 --only`` every group but drc, at
commit 9c1320e) is in ``signoff/rtu_top_r16.txt``. The deck ran on its own (``--only drc``). While the run was
going, the top's synthesized netlist was overwritten by a placement started with the placed tile's views and then
synthesized again with the hand-off views, as the route had been. Synthesis gives the same netlist from the same
inputs, but checks that read ``files.synth`` late in the run did read a rebuilt file.

The DRC deck (``--only drc``, three threads) ran 136 windows of the top in 110 minutes and was then stopped to
free the machine, so it gave no verdict. Its raw markers in those windows (147,376, most of them in the via
enclosure rules V5.M6.AUX.2 and V4.M5.AUX.2 and the spacing rule M4.S.5) were not sorted into the rules that the
command judges and those it leaves out, as it does for the tile.

