r08: the tile routed to GDS and its first whole sign-off run
============================================================

The tile now goes on from its placement through global routing, detailed routing, a repair on extracted wires,
filler and the GDS merge (``make route-tile``), and ``make handoff-tile`` writes its views for the top. Placement
loads SS and FF as two corners, so hold is repaired at the fast corner as sign-off times it. That took 3,200 hold
buffers at placement, mostly on the scan hops, and the core now grows by 9% over the scan netlist instead of 5% to
stay at 58% utilization.

Three faults were found on the way and fixed in the flow:

- The ray table's M4 pins lay between M4 tracks, and the router found no access to any of its 521 pins. The macro
  now steps down a row at a time from the core's corner until its pins are on tracks (four rows here).
- The scan enable tree gave each buffer and its net one name, which made the routed netlist unreadable to the
  sign-off checks (a cell and a signal of one name in Verilog). The nets now end in ``_net``.
- A hold repair after detailed routing rerouted 766 nets and once left a short at the ray table's pins, which the
  router could not mend. Hold is now repaired to 15 ps on the global routes, which read it about 7 ps better than
  the extracted wires, so that no repair is needed after routing.

The first whole sign-off run (commit 451610c) failed on three checks of its own and on the missing record:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 128 unread inputs not listed under [[allow]] what = "unread_input": beat_data[384], ...
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 222 ports meet logic with no buffer or pad between: beat_data[110], ...
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, seed2, seed3: %Error: rtu_packet_unit.sv:83: Assertion failed
   ERROR record       runs/signoff.csv has no row for rtu_tile

The port buffers were added to placement (477 inputs and 79 outputs), and a run of ``placement``, ``structure``,
``electrical``, ``slack``, ``routing`` and ``clocks`` on commit f6bcc83 passed all of them but ``structure``. The
other two are not faults of the layout. Bits 384 to 511 of ``beat_data`` reach no logic in the tile's RTL, and every
gate-level run stops at time 0 on an assertion of the top (``rtu_packet_unit.sv`` line 83) that compares the stall
register's copies on every edge, from the random start state, before reset has acted. Both stand in the pending
list. Excerpts of the reports are in ``signoff/rtu_tile_r08.txt`` and ``signoff/rtu_tile_r08_ports.txt``.

======================= =========================== ===========================
Figure                  451610c (first route)       f6bcc83 (port buffers)
======================= =========================== ===========================
Stage reached           GDS, whole sign-off run     GDS, six checks
WNS at SS (sign-off)    +49.6 ps                    +42.5 ps
TNS                     0                           0
Hold at FF (sign-off)   +9.8 ps                     +10.5 ps
Global-route overflow   3 tracks over the adjusted  13 tracks over the adjusted
                        capacity, 0 over the real   capacity, 0 over the real
Router markers          0                           0
DRC (KLayout deck)      0, and 17,766 stock         not run
                        markers
Standard-cell area      5,692 um2                   5,728 um2
Placed cells            41,519                      41,934
Clock skew              23 ps                       19 ps
Static IR drop          0.31% (limit 1%)            not run
Power (workload)        21.5 mW                     not run
======================= =========================== ===========================

Not run on the port-buffer layout: the function checks, equivalence, power, IR drop, DRC and LVS. The record
(``runs/signoff.csv``) is not written yet, since a recorded run should be a whole one on the final tile. The
global-route overflow counts against the capacity left after the layer adjustments (M2 40%, M3 30%, M4 and M5 15%),
and every such edge still had free tracks.
