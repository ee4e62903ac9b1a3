Targets checked by the project's own scripts
============================================

Sign-off measures timing, placement, routing, power and IR drop at each
level, but several of the specification's targets span both levels or
need a definition of their own. ``make targets`` runs a check for each of
them on the current build, and fails if any target is missed or cannot be
checked. ``make targets-reject`` shows every check rejecting a bad input
written by ``tests/cases/gen_target_cases.py`` and takes a few seconds.
``make targets`` is not part of CI, because the step bound needs three
simulations (about 40 s) and the power comparison four sign-off runs of
20 to 30 minutes each.

The DEF checks read the layout that each level's sign-off configuration
judges (its ``def`` file). The table gives the figures on the placements
of runs r02 and r07 and on the routed tile and top built from commit
a964376.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - Target
     - Limit
     - Placed (r02, r07)
     - Routed (a964376)
   * - channels between tiles
     - at most 12 um
     - 9.99 to 10.04 um
     - 11.50 um
   * - SLVT share, tile / top / macro
     - at most 28%
     - 4.65% / 11.32% / 6.53%
     - 4.57% / 10.98% / 6.28%
   * - placed cells, 8 tiles and top
     - 216,000 within 10%
     - 410,620, missed
     - 457,506, missed
   * - tile utilization
     - 58% within 2 points
     - 58.3%
     - 60.03%, missed
   * - node read to frames written
     - at most 18 cycles
     - 15 cycles (RTL, three runs)
     -
   * - stalled standard-cell power
     - at most 15% of full load
     -
     - tile 2.1%, top not measured
   * - clock-path slew
     - none set
     - not checked, see below
     -

Channels
--------

The channel check takes the eight ``rtu_tile`` instances from the top's
DEF and the tile's width from its LEF. The tiles must stand in two rows of
four, unturned, and every gap between neighbours in a row (the next tile's
left edge less this tile's right edge) must lie between 0 and 12 um. The
band between the rows is the top's own region and is not a channel.

SLVT share and placed cells
---------------------------

Both checks count the logic cells of a level: every instance of an ASAP7
standard cell, without fill, decap, tap and end-cap cells, macros and tile
instances. A cell is SLVT when its master ends in ``_ASAP7_75t_SL``. The
share is taken in the tile, in the top's own logic, and over the whole
macro, where the tile counts eight times. Each must be at most 28%.

The architecture asks for about 216,000 placed cells, eight tiles and the
top. We read "about" as within 10% (194,400 to 237,600), because the
estimate was made before synthesis from a cell count per function, and
synthesis settings alone move a count by more than that. The placed
count is 8 × 36,838 + 115,916 = 410,620, 90% over the estimate, and the
routed count 8 × 41,934 + 122,034 = 457,506, so this check fails. The miss stands in the pending list as ``placed_cells``
(see Cell count and outline).

Tile utilization
----------------

The floorplan check holds the tile to 58% within 2 points at placement
(``check_floorplan.ok`` in ``make place-tile``). ``make targets`` runs the
same check again on the tile's routed DEF, because filler is left out of
the count but buffers added in routing repair are not. While the tile's
sign-off configuration still names its placement, this part fails with a
message that no routed tile exists. The routed tile of commit a964376
holds 60.03% of its core, so repair after routing takes it just past the
limit, where an earlier route of the same outline held 59.4%.

Node read to frames written
---------------------------

The bound is counted from a packet's node read step (cycle 0 of the
pipeline table) to the cycle in which the last of its lanes writes the
frame into the stack (lane stage 2), 15 cycles by design. The RTL asserts
the fixed offsets on both sides of the frame capture. To measure the bound
on real traffic, ``tb/rtu_step_monitor.sv`` runs as a second top beside the
testbench on the workload run. It follows every hit packet through the
node reads and the lane pipelines by hierarchical names, which is why it
is never part of the sign-off bench (that bench may only drive the ports).
It prints the longest time in cycles and the longest time less the stalled
cycles within it. A stall adds exactly its stalled cycles, so the second
figure is the one held to 18 cycles. Misses are not timed, because a
missed packet is replayed as a new read after its fill.

The monitor also runs on the stall_pulses and cold_cache runs, where fills
are written while packets pass. On every run every hit packet took exactly
15 cycles without its stalled cycles (commit a2a5adf and later).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Run
     - Hit packets
     - Stalled on the way
     - Longest with stalls (cycles)
   * - workload
     - 6,078
     - 2,632
     - 1,778
   * - stall_pulses
     - 2,814
     - 700
     - 52
   * - cold_cache
     - 1,513
     - 532
     - 42

The longest workload packet waited through the phase in which
``leaf_ready`` is held low on purpose.

Stalled standard-cell power
---------------------------

Full load is the workload's steady window (FIGURE ``steady_start_ns`` to
``steady_end_ns``) and the stalled case is its window with ``leaf_ready``
held low and packets held (``stall_start_ns`` to ``stall_end_ns``). Each
level's sign-off configuration takes the window from the variable
``window`` (``steady`` by default), so that ``signoff run ... --only power
-D window=stall`` gives the stalled figures with the same netlist,
parasitics and corner. Standard-cell power is the report's ``power_mw``
less ``macro_power_mw``. The tile's figures come from copy 0 and count
eight times, and the top's from its own report, whose macro power holds
the SRAMs and the tiles. The stalled total must be at most 15% of the
steady total.

So far only the tile has been measured, on a routed tile built from
commit 1b9d59a with the scan-enable net names of commit 451610c (sign-off
1.6d, power check alone, corner TT, runs ``power_tile_steady`` and
``power_tile_stall``). All pins were annotated in both windows.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tile, copy 0
     - Total (mW)
     - Macro (mW)
     - Standard cells (mW)
     - Window (ns)
   * - steady, full load
     - 25.206
     - 4.739
     - 20.467
     - 11,125
   * - stalled, packets held
     - 5.084
     - 4.658
     - 0.426
     - 1,332

The tile's standard cells draw 2.1% of their full-load power while
stalled, because every pipeline stage is clock-gated and what remains is
mostly leakage and the clock tree up to the gates (the report gives
0.217 mW of leakage and 0.254 mW of clock power, macros included). The top's own standard cells are not measured yet. On the routed top of
commit a964376 (runs ``power_top_steady`` and ``power_top_stall``) the
power check stops when the timer reads the extracted parasitics, because
the net ``_022420_`` (tile 7's ``frame_valid`` to its load buffer) has no
connections in them::

  [ERROR STA-1670] .../parasitics/TT.spef line 2775152, syntax error

The top's cells are likely the larger part of the stalled figure, since
the lane logic after the frame capture, the ports and the per-ray state
run outside the stall, so the check stays open. The ray table's
power is a Liberty and stated-power estimate (1.5 mW per macro), which
is excluded here as macro power.

Clock-path slew
---------------

None of the four constraint files (``rtu_tile_func``, ``rtu_tile_shift``,
``rtu_top_func``, ``rtu_top_shift``) sets ``set_max_transition``, neither
on clock paths nor on data. There is thus no clock-path slew limit of the
project's own to measure on the final layout. Sign-off's own clock check
still holds every clock pin to 60 ps at the typical corner on ASAP7, and
the Liberty limits hold every pin. If a ``-clock_path`` limit is added to
a constraint file, it needs a script of its own that reads the slew at
every pin of the clock tree at each corner and mode and fails where one
is over.
