r27: simulation checks after the shift mode, on the layout of r23
==================================================================

The shift mode opens every clock gate through ``scan_en`` and leaves the functional state arbitrary, and the
interface allows it at any time with both resets to follow. The RTL's assertions took no account of it: each
concurrent assertion was disabled by ``rst_n`` alone, each immediate one qualified by ``rst_n``. A bench phase
that enters the shift mode in mid-traffic therefore stopped the simulation on the second shift edge. Commit
0e2aa01 gives every module that checks the functional state a ``reset_acted`` flag, cleared by ``scan_en`` and set
by the next compute reset, and qualifies every check by it; commit c1a78ae moves the flag into one module,
``rtu_reset_acted``, that each of them instantiates. Commit e8d9f58 adds the phase to the bench run
``reset_traffic``. The flags feed only the checks, so the question for the layout was whether synthesis still
gives r23's netlists.

Bench, before and after
-----------------------

Sign-off's bench check (Verilator) with the new phase, on the RTL before and after the change:

=============================== ================================================================================
RTL                             reset_traffic
=============================== ================================================================================
7c33c05 (before)                fails: shift mode from 34999.188 ns, 352 cycles, 100 rays inside, 1 update
                                waiting, 2 fills outstanding; ``[35015000] %Error: rtu_lane.sv:450: Assertion
                                failed in rtu_tb.dut.u_lane_unit.g_lane[0].u_lane``, then ``$stop``
0e2aa01 (after)                 passes; the bench check passes 16 of 16 items with every other figure unchanged
=============================== ================================================================================

The project simulator reports the same assertion but does not stop on it: on the phase first written as a run of
its own it logged 1433 failures on seed 1 and printed the bench's pass line, and only its exit status of 1 showed
the failure. With the change that run passed on seeds 1 to 5 in both simulators. The phase stands in
``reset_traffic`` rather than as a thirteenth run, because sign-off's design check allows twelve.

The layout
----------

This machine's build folder was empty, so ``make views`` first rebuilt both levels from commit 7c33c05, whose
RTL and scripts are r23's. The rebuild gave r23's layout as recorded: the tile's GDS has the SHA-256 of the one
that its whole sign-off run r23t judged (c663eff4...), the top routes with 0 router markers and 0 wiring faults,
and the target checks read 512,725 placed cells (8 x 41,938 + 177,221), SLVT shares of 16.52% at the top and
6.18% in the macro, channels of 9.99 um and a tile insertion delay of 238.6 ps, all as in r23.

``make views`` at commits bd22625 and c1a78ae then ran synthesis again at both levels, since the RTL changed, and
nothing else: the content stamps of every layout stage stayed the same, because both netlists came out
byte-identical to r23's. A separate synthesis of each changed RTL compared with ``cmp`` gave the same result at
both levels.

Equivalence of the routed tile's netlist (``11_final.v``, scan outputs removed as in CI's equivalence step) with
the changed RTL, by the equivalence checker with ``scan_en`` held at 0: EQUIVALENT, a full proof, with the
170,366 filler, tap and decap cells dropped. The stitched netlist of the same tile (CI's step) is also
EQUIVALENT.

Sign-off groups on the rebuilt layout at commit c1a78ae (``runs/signoff/rtu_r27.txt``; the same groups at bd22625,
before the flag became one module, gave the same verdicts, survivors and percentages):

========== ======================================================= =====================================================
Group      rtu_top                                                 rtu_tile
========== ======================================================= =====================================================
design     pass, 14 of 14                                          pass, 14 of 14
bench      pass, 16 of 16                                          pass, 15 of 15 (through the top's bench and its own)
coverage   lines 99.8% (1,249 of 1,252), branches 99.8% (486 of    lines and branches 100%
           487)
mutants    28 of 30, 20 of 20 (survivors 7 and 16, as before)      29 of 30, 20 of 20 (survivor 1, as before; control
                                                                   mutant 97 set aside by the command's rule and
                                                                   redrawn)
rtl        pass, 6 of 6                                            pass, 7 of 7; 431 of 16,647 compare points rest on
                                                                   20,000 random cycles, as the command reports
equiv      pass, 6 of 6                                            pass, 6 of 6
gatesim    pass, 24 of 24                                          pass, 24 of 24
========== ======================================================= =====================================================

The uncovered top lines are the upper half of the counters' carry (``rtu_counters.sv`` lines 81 to 83), which no
run counts up to 65,536 events.

Mean clock arrival at FF
------------------------

The interface specification gives the SM the mean clock arrival at the top's registers at both corners. The
hand-off's insertion delay file holds the SS figure, 540.1 ps. The FF figure was read the same way on the same
routed top, in a session of its own with the FF Liberty of the cells and of the tile, the final stage's SPEF and
the views' constraints (the functional SDC without ``set_driving_cell``), by the flow's ``register_latency``
procedure:

.. code-block:: tcl

   source flow/common/session.tcl
   open_routed $::env(RESULTS_DIR)/11_final.odb single
   read_spef $::env(RESULTS_DIR)/11_final.spef
   source flow/common/clock.tcl
   puts [format "mean clock arrival %s: %.1f ps" $::env(CORNER) [register_latency clk]]

It gave 325.8 ps at FF. The same session with the SS Liberty gave 540.1 ps, the hand-off file's figure.

Not run
-------

The other sign-off groups were not run again. Their inputs, the netlists and the layout, are byte for byte
those of r23 by the stamps above, except that r23's own build was no longer on this machine to compare the top's
GDS with; the top's figures that the target checks read agree with r23's.
