Scan shift and reset checks
===========================

Two of the project's own checks run in the simulator rather than in the
sign-off command. The scan shift simulation shows that every chain of a
stitched netlist shifts, and the four-state reset check shows that no
control output of the top is unknown once its reset has acted. Both are
four-state simulations and take a few seconds. They are meant to join the
Verification section of the specification.


Scan shift simulation
---------------------

``scripts/scan_shift.py`` reads a stitched netlist and traces each chain
from ``scan_in[k]`` to ``scan_out[k]``. It follows the scan input of each
flop through buffers and inverters, and at the top it steps through a tile
by the tile's own chain, traced the same way in the tile's netlist. For
each chain it prints the number of flops, the clock port behind them and
whether the chain inverts (one inversion per flop, plus any inverter). A
chain that cannot be traced ends the check. These structure faults are
listed and fail it too:

- a scan flop or a tile chain on no chain, or on two
- a flop that is not a scan flop, other than the reset synchronizers
- a scan flop, clock gate or tile whose scan enable does not come from
  ``scan_en``
- a chain with flops of both clocks, or a top chain in the wrong domain
  (chain 15 must be on ``hclk``, chains 0 to 14 on ``clk``)

The testbench ``tb/scan_shift_tb.sv`` then simulates the netlist with the
PDK's cell models, the project's macro models and, at the top, the tile's
netlist in all eight tiles. ``scan_en`` is 1, ``rst_n`` and ``hresetn`` are
1, and every functional input is left open, so a shift that depends on one
sees X. Each chain shifts on its own clock a pattern of 64 bits (the marker
``11101001``, then ``0011`` repeated). ``clk`` runs at 10 ns and ``hclk`` at
14 ns, so that a chain that strays into the other domain loses its count.
At the falling edge after *n* rising edges the output must show bit
*n* − *L* of the pattern, inverted if the chain inverts, where *L* is the
traced length. Before that the output must be X, because every flop starts
at X. A chain that is one flop longer or shorter than its trace therefore
fails at its first bit.

::

  make scan-shift LEVEL=tile
  make scan-shift LEVEL=top
  make scan-shift LEVEL=top NETLIST=<top netlist> TILE_NETLIST=<tile netlist>

Without ``NETLIST`` the placed netlist of the level is brought up to date
first. The final netlists are given the same way.

The placed netlists of the build that holds the top's run r07 gave the
chains below. All 24 passed.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 15 25

   * - Level
     - Chains
     - Flops per chain
     - Flops in all
     - Run time
   * - tile
     - 8
     - 679 to 680
     - 5,437
     - 7 s
   * - top
     - 16
     - 3,753 to 4,780 on ``clk``, 376 on ``hclk`` (chain 15)
     - 64,887
     - 30 s, 1.7 GB

The tile's netlist after scan stitching (the last netlist of the CI flow)
passes in 5 s as well.

``make scan-shift-fails`` shows the check failing on two copies of the
placed tile that ``tests/cases/gen_scan_faults.py`` writes. In the first,
the scan input of one flop is tied low, and the trace stops one flop short
of it. In the second, the scan enable of that flop is tied low. The
structure check lists the flop, and the simulation fails its chain with 64
wrong bits, since the flop loads its open functional input.


Four-state reset check
----------------------

``tb/reset_x_tb.sv`` simulates the RTL of ``rtu_top`` in four states, so
every flop and every macro row starts at X. Both resets are asserted
before the first clock edge and held for their minimum lengths (16 ``clk``
cycles and 8 ``hclk`` cycles). The testbench then reads every register,
enables the unit and runs traffic through the dispatch, L1, leaf, t_max
update and done ports, with the testbench's L1 model and an intersection
unit that answers every leaf. In mid-traffic it applies ``rst_n`` alone,
``hresetn`` alone with a register read in the first cycle after it, and
both together, each at its minimum length.

A domain is checked at every falling edge of its clock from the first
rising edge at which its reset is low, to the end of the run.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Output
     - Clock
     - Rule
   * - ``disp_ready``, ``tmax_ready``, ``l1_rsp_ready``, ``done_valid``,
       ``leaf_valid``, ``l1_req_valid``
     - clk
     - never unknown, and 0 while ``rst_n`` is low
   * - ``scan_out``
     - clk
     - never unknown (0 in the RTL)
   * - ``done_data``, ``leaf_data``, ``l1_req_addr``
     - clk
     - known whenever its valid is 1
   * - ``hreadyout``
     - hclk
     - never unknown, and 0 while ``hresetn`` is low
   * - ``hresp``, ``hrdata``
     - hclk
     - never unknown

The interface specification does not define the data outputs while their
valid is 0, so they may be X then. ``hrdata`` reads 0 outside a read data
phase, so it is held to the stricter rule. The check asserts each reset
from X, because a reset that is low from time zero gives the synchronizers
no falling edge and their asynchronous reset would not act until the first
clock edge.

::

  make reset-x

The run at commit f64ad51 checked 1,798 ``clk`` and 638 ``hclk`` cycles and
passed, with 251 leaves, 99 dones and 10 L1 requests. It takes about 1.5 s.
All eight control outputs are X before the first edge, which shows that
the run starts from an unknown state.

``make reset-x-fails`` shows the check failing on a copy of
``rtu_l1_fill.sv`` from which ``tests/cases/gen_reset_x_fault.sh`` removes
the reset of ``l1_req_valid`` (the patch ``reset_x_no_reset.patch``). The
check reports ``l1_req_valid`` unknown at the first falling edge in reset.


What these checks leave out
---------------------------

- The scan shift simulation runs without timing, so it shows connectivity
  and order, not hold on the chains. Hold in the shift mode is the sign-off
  command's.
- The capture cycle is not simulated. The check shifts only, with
  ``scan_en`` held at 1.
- The four-state reset check runs the RTL only, with the project's models
  of the clock gate and the macros. It is not run on a netlist.
- It starts from X, not from a random known state. The top testbench's
  ``reset_traffic`` run covers resets in mid-traffic in two states.
- Neither check is in CI yet. Both are fast enough for it: the tile's scan
  shift on the CI flow's netlist, the reset check and their two rejection
  targets take about 16 s together.
