r10: the top's clock trunk
==========================

Up to r07 the top's clock was the stock tree builder's, about 13 levels deep from the ``clk`` pin, with the tile
clock pins as sinks among 21,025 others. It met the skew limit, but only just where it matters most: the beat and
stall registers and the tile flops that capture them spread over 39.5 ps against the 40 ps of review finding R9.

This run builds the trunk of the specification's clock plan (commit e9e20cf, RTL at ba213dd). The placement script
places three BUFx12 up the channel between tiles 5 and 6 to the band centre (x = 234.1 um, y = 180.1 um), a branch
buffer each way and one tap under each tile pair. Each tap drives its two tile clock pins and a leaf buffer, below
which the tree builder grows the column's tree. It builds the trees in two passes, first behind each of the 1,674
clock gates and then below the four leaves, because with ``-clk_nets`` it builds nothing behind a gate whose net is
not listed. BUFx4 pads ahead of three leaf buffers bring the columns to within 12 ps of each other, and one pad
ahead of each tile pin lines the tiles up with the top's registers.

::

  clock: trunk of 3 buffers up x = 234.1 um to the band at y = 180.1 um, 4 taps, 0 early registers
  clock: clock_leaf_0 registers at 538.5 ps against 547.0 (3 pads)
  clock: g_tile\[0\].u_tile/clk at 274.7 ps, 545.7 with its insertion delay, against 541.2 at the registers (1 buffers)
  skew SS: beat and stall registers to tile capture: 30.1 ps against 40 ps, pass (3645 pins, ...)

Results
-------

Setup is at SS and hold at FF, with parasitics estimated from the placement (``make place-top``, then ``make skew``
and ``make flat-timing``). The r07 skew and flat figures were taken with the same two checks on the r07 placement.

======================================================= =================== ===================
Figure                                                  r07 (stock tree)    r10 (trunk)
======================================================= =================== ===================
WNS / TNS                                               -138 ps / -8.9 ns   -152 ps / -8.7 ns
Hold slack                                              +1.9 ps             +5.6 ps
Placed cells                                            115,916             117,326
Clock tree buffers                                      2,968               3,915 + 13 trunk + 6 pads
Top register latency                                    531 to 580 ps       510 to 567 ps
Skew across all registers of both levels, SS / FF       48.6 / 42.2 ps      56.9 / 50.8 ps
Beat and stall registers to tile capture, SS / FF       39.5 / 39.4 ps      30.1 / 23.7 ps
Worst beat path, setup SS / hold FF                     +69.9 / +65.8 ps    +99.0 / +67.0 ps
Worst lane-enable path, setup SS / hold FF              +188.2 / +111.3 ps  +169.4 / +124.3 ps
Worst stall path, setup SS / hold FF                    +178.6 / +63.5 ps   +192.2 / +77.5 ps
Worst scan path across the tile edge, hold FF (shift)   not run             +5.6 ps
Port registers from the registers' mean, SS             -12.4 to +21.1 ps   -23.1 to +28.9 ps
Port registers from the registers' mean, FF             -11.5 to +17.3 ps   -15.1 to +32.4 ps
======================================================= =================== ===================

The port register rows count the 763 registers that capture from an input or launch to an output, read from the
arrival files of ``make skew`` by a short script that is not part of the project. The broadcast now has 10 ps of
skew margin at SS, and every path across the tile boundary has positive slack in both modes. The skew across all
registers grew, because each column's tree is balanced on its own (20 to 40 ps
each) and the pads only match the columns' means. The worst endpoints are logic paths of the lane unit, as in r07:
``ev_done`` (-152 ps), the stack macros' address pins (-125 ps) and the done port's valid (-119 ps).

The skew and flat sessions must price the trunk on M6 and M7 as the placement does (commit eae0a7a). Before that
they priced it on the default layers, put the tile pins about 25 ps later against the top's registers than the
placement had balanced them, and read 74.2 / 77.2 ps across all registers and up to +49.5 ps at the port
registers. Flat timing slack did not move, since launch and capture shifted alike.

Trials that were dropped
------------------------

Five variants were placed from the same legal placement before the tree, and one (tighter leaf skew) also through
the whole flow. None is kept.

====================================== ============ ========= ==========================================================
Variant                                WNS          TNS       Result
====================================== ============ ========= ==========================================================
L1 output registers on an early chain  -319 ps      -19.7 ns  registers at 168 to 202 ps; paths into them fail
Leaf trees at ``-max_skew 25``         -159 ps      -10.5 ns  two paths across the tile edge fail in flat timing
Leaf trees at ``-max_skew 30``         -146 ps      -9.5 ns   the same tree as at 40 ps
Late clock gates moved up the tree     -126 ps      -10.0 ns  skew 163.6 ps: gates moved to far, early nets
A second leaf for port registers       -151 ps      -10.7 ns  skew 50.8 / 35.0 ps, one scan path fails in flat timing
====================================== ============ ========= ==========================================================

The early chain ran from the first trunk buffer to the L1 output registers at the north edge in three SLVT
BUFx16f stages. It clocked them about 400 ps before the other registers, which the paths into them cannot give:
the request address sum from the miss table failed by 319 ps and ``l1_rsp_valid`` into ``l1_rsp_ready`` by 305 ps.
``l1_req_valid`` and ``l1_rsp_ready`` also feed the top's own registers, so hold repair put a dozen buffers on
them, and the ``l1_rsp_ready`` port then missed the budget counted from the ``clk`` pin by 594 ps, against 528 ps
with the register on its leaf. The chain stays in the script, switched off (``CLOCK_EARLY_BUFFER`` empty).

Tighter leaf skew moves the top's registers about 20 ps later against the tiles, and flat timing then fails twice:
``beat_second`` into tile 3's first clock gate by 2.5 ps (setup, SS) and tile 0's scan output into the gatherer's
chain by 7.4 ps (hold, FF, shift mode). A pad of about 10 ps ahead of each tile pin would mend both, but the pads
come in steps of about 20 ps, which would break the 40 ps broadcast bound.

A second leaf buffer in each column for the 763 registers on port paths (and the clock gates above them), padded
to the other leaves, brings every port register within 29.2 ps of the mean at SS and 18.6 ps at FF, and the skew
across both levels to 50.8 / 35.0 ps. Its top registers again end later against the tiles, and tile 4's scan output
into the gatherer's chain misses hold by 5.9 ps at FF. The script of this trial is not committed.

Not done or not met
-------------------

- The L1 output budget counted from the ``clk`` pin (review finding S6) fails by 528 ps at ``l1_rsp_ready``.
  Counted from the mean register arrival, as the constraints and sign-off count it, these ports meet. Meeting S6
  needs an output register copy that drives only the port and the request address computed one cycle earlier,
  and even then the 120 ps of insertion delay that S6 allows is out of reach from the south pin, since the three
  stages of the chain and their wires alone took 120 to 175 ps over the 350 um.
- At FF, 12 of the registers on port paths lie more than 30 ps after the registers' mean (up to 32.4 ps), all of
  them dispatch input registers under their gates at the band's west end. Sign-off holds these registers to 5%
  of the period or 30 ps of the mean on ASAP7, so this can fail its clock check. The second leaf for port
  registers above cures it once the tile pins can be set more finely.
- The tile's tree is unchanged, with 263 to 284 ps of latency at SS against the 150 ps that S6 assigns it.
- The tile's clock gates fed by the stall and lane enables see the clock up to 171 ps (SS) before the mean
  capture flop. The skew check reports this beside the 40 ps figure, and flat timing covers those paths.
- All figures rest on parasitics estimated from placement. Nothing here is routed, and the trunk's estimate
  assumes M6 and M7 for its nets.
- The top's placement is repaired at SS alone. Hold at FF is checked only on the paths across the tile boundary.
