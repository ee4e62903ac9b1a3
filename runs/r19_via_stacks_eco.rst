r19 and r20: five-row via stacks, two ECOs and the top's whole sign-off run
===========================================================================

Run r17 left three kinds of miss at the top that need no RTL change: the DRC rule M6.W.2 (783 markers under the
M8 straps), the tiles' 64 scan_in pins in the equivalence and RTL checks, and 31 registers that the RTL check left
undecided. It also left ten groups unjudged. Run r19 takes the layout of r18 (the five-row via stacks) with an ECO
on the routed database for the setup miss that r18 had, changes the top's comparison of the tiles' scan inputs,
and is the first whole sign-off run of the top that ended.

The tiles' scan inputs
----------------------

A tile reads its ``scan_in`` pins only while ``scan_en`` is 1: its own equivalence check passes with its scan_in
ports left free and scan_en held at 0. The RTL ties them low; layout stitches them into the top's chains, so the
top's comparison saw 64 macro inputs differ. The top's ``[[inserted]]`` entry now holds ``rtu_tile/scan_in*`` at 0
beside ``scan_en`` (commit c0d7bc8). Run alone on the r17 layout, equiv passed 6 of 6 items (164 s) and rtl 6 of 6
(582 s): the 31 registers that rtl had left undecided were decided once the macro inputs agreed.

The setup miss of r18 and the ECO
---------------------------------

r18's layout (``add_pdn_connect ... -max_rows 5`` on the three M5 to M8 connections) missed setup by 8.95 ps at SS
on the L1 response inputs into the fill unit's word buffer, and the repair rounds of the final stage were undone
(round 1 made setup -39.0 ps after routing; a second try with more rounds ended the same). A session on its final
database with both corners' parasitics showed why:

- The input budget counts from the register whose clock arrival is nearest the mean,
  ``u_resume_order.g_place[11].value[0]`` of lane 5: 593.6 ps late at SS and 320.2 ps at FF. The capture
  register ``word_buffer[167]`` sits behind the fill unit's capture clock gate, whose output slew is 72 ps at SS:
  497.2 ps early at SS, and 343.3 ps at FF, 23 ps after the reference. So at SS the capture is early (setup loses)
  and at FF it is late (hold loses).
- Each such path carried six to eight BUFx2 hold buffers (175 ps at SS on bit 167) and met hold at FF by 42 to
  47 ps in the flow's reading, where the hold margin of the final stage is 5 ps, so hold repair on the global
  routes seemed to have padded them more than the routed clock needs (sign-off read them otherwise; see below). Of the 180 endpoints under 5 ps of setup slack, every one of the first 31 was such
  a word buffer bit.

The final stage then ran an ECO after its repair rounds (``flow/common/eco.tcl``, commit 4342119; taken out again
in r20, below): on each path under 5 ps of setup slack at SS, the hold buffers nearest the capture register come out while the hold slack at
FF through each, less the delays of those already taken, stays at 15 ps; the changed nets are routed again. On
r19 it removed 339 buffers.

Commit ea6f8b6 also keeps the routing scripts out of the placement stages' content stamps, which had made a
change to the final stage's script redo every stage from the floorplan.

The layout
----------

``make LEVEL=top TILE_VIEWS=build/rtu_tile/handoff build/rtu_top/rtu_top.gds`` at six threads (commit 4342119;
the placement equals r18's): 178,587 cells, 24,042 um2 of standard cells, 76% utilization, 14.7% SLVT; 157 tracks of
overflow after global routing; 0 router markers and 0 wiring faults; the flow's final timing +4.82 ps setup at SS
and +5.17 ps hold at FF.

The top's sign-off run on r19
-----------------------------

``signoff run signoff/rtu_top.toml -j 13 --record`` at commit 721fad9, every group, with the own checks below and
a CI rehearsal at four threads beside it. Verdicts as reported (excerpt ``signoff/rtu_top_r19.txt``):

- Passed: lock, structure, design, bench, placement, coverage, equiv (6 of 6), grid, gatesim (24 of 24), mutants,
  rtl (6 of 6), crossings, lvs, drc, macros, parasitics, corners. The DRC deck ran 390 of the die's 1,950 windows
  and found no marker in a rule that stock blocks keep; M6.W.2 is gone with the five-row stacks.
- Passed as well: power (4 of 4 items).
- Open: size, 86,127 cells against 48,000, as listed.
- Failed: slack, hold at FF (-10.7 ps, 164 of 54,602 endpoints) and at TT (-4.9 ps, 125) in both modes, all on
  the L1 response inputs whose hold buffers the ECO had taken out (l1_rsp_data[58] the worst); electrical, one port
  that meets logic with no buffer between, disp_valid; ir, 5.81% static drop on VDD (40.7 mV, at lane 7's stack
  macro near (420.4, 150.9) um) and 3.31% on VSS, against 2%, with the supply fed at the 25 M9 pin shapes. This is
  the first top run whose ir group reported, so there is no earlier figure to compare with. Read from the group's
  voltage maps: on VDD the eight southern stack macros are at 4.8 to 5.8% and every tile's pins at 3.2%; on VSS
  the band's cells near (274.5, 146.9) um at 3.3% and the tiles at 3.2%. The supply enters on M9 straps that run
  the die's height, so the drop lies below them, where the macros and tiles hang on the M5 to M8 via stacks that
  this run cut to five rows of cuts. The ir group run alone on r17's layout (``--only ir``, commit 89ad818, its
  fourteen-row stacks) read 3.46% on VDD (24.2 mV), worst at the same stack macro of lane 7, with every tile's pins
  at 0.0%. So the five-row stacks cost the tiles 3.2% and the stack macros 2.3%, and the stack macros miss the 2%
  limit even without them. Its VSS figure had not been written when this record was. It stands in the pending
  list; no grid change has been tried.
  Correction, from run r22's record: that r17 run gave the tiles 0 W (207 mW in all), so its tiles' 0.0% is no
  comparison, and the tiles' 3.2% here comes from their M5 straps' run to the M8 straps, not from the stacks.
- Not reported when this record was written, 229 minutes in: routing, clocks, sdc, constrained, exceptions,
  levels, goals, faults and record. They are not judged on r19.

Why the ECO was wrong
---------------------

Sign-off loads one corner at a time, and the register that each port budget counts from is chosen at that corner
alone. The flow's final stage has SS and FF loaded together, and the reference is chosen over both. At FF sign-off
counted the L1 inputs from ``u_gatherer.g_queue[2].u_queue.node_q[8][15]``, clocked at 308.5 ps, where the flow's
reference was at 320.2 ps; at SS it took a register of lane 2's resume order. So the flow read these inputs' hold
about 25 ps better than sign-off (15 ps kept in the flow, -10.7 ps in sign-off), and their setup worse: in
sign-off the trimmed word buffer bit 167 had +86 ps of setup at SS, and with its three buffers back it would have
about +23 ps. The flow's -8.95 ps on r18 was a miss of the flow's own reading, not of sign-off's.

disp_valid lost its input buffer in the placement stage, where setup repair may remove buffers; r17's placement
had kept it.

r20: the ECO taken out, bare input ports buffered
-------------------------------------------------

Commit 8b6ac69 takes the hold-buffer trim out of the final stage. In its place the final stage gives each input
port that meets logic directly a buffer (clock ports aside, and scan_en, which the constraints hold in both modes
and which reaches the tile's clock gates directly, as sign-off's rule allows) and routes the change. On the r19
layout it buffered disp_valid alone: 178,927 cells, 24,072 um2, 0 router markers, 0 wiring faults, the flow's
reading -8.95 ps setup at SS and +5.17 ps hold at FF. A second build of the final stage from the committed
scripts gave the same DEF and netlist, byte for byte. The tile's final stage, rebuilt with the same scripts,
buffers nothing, and its DEF is byte-identical to r17's.

``signoff run signoff/rtu_top.toml --only slack,electrical -j 3`` on r20 (commit 8b6ac69, excerpt
``signoff/rtu_top_r20.txt``): slack passed 42 of 42 items, with +9.7 ps of setup (functional mode, SS, into the
lanes' stall request) and +0.9 ps of hold (FF, disp_data[162] into the dispatch input buffer); the L1 response
inputs have +24.7 ps of setup at SS and +10.2 ps of hold at FF. Electrical passed 13 of 13. The other groups were
not run on r20; its layout differs from r19's by one port buffer and the 339 hold buffers put back, so r19's
verdicts on DRC, LVS and IR are the nearest there are, and are not r20's own.

Own checks on the routed layouts
--------------------------------

On the final netlists, DEFs and the final stage's parasitics of r19 (the tile is r17's). The same checks on r20
gave the same skew and flat timing figures, scan shift through the 16 chains, channels 9.99 um, SLVT 0.72% /
14.66% / 5.57%, and 514,431 placed cells (8 x 41,938 + 178,927).

========================================================= ================ ================
Figure                                                    SS               FF
========================================================= ================ ================
Skew, all registers of both levels (limit 100 ps)         59.0 ps          58.7 ps
Beat and stall registers to tile capture (limit 40 ps)    29.8 ps          24.1 ps
Flat timing, beat / lane enable / stall, setup            +66.0 / +122.2 / +137.9 ps
Flat timing, beat / lane enable / stall, hold                              +83.4 / +112.2 / +91.2 ps
========================================================= ================ ================

- Flat timing passes in both modes at SS and FF; the least slack is the frame path from the tiles, +42.0 ps hold
  at FF, and the ray read path, +53.3 ps setup at SS.
- Scan shift passes through the 16 chains of the top (66,887 flops). The longest scan enable path at the top is now
  74 cells (68 in r17), still untimed in either mode.
- Channels 9.99 um, SLVT share 0.72% / 14.69% / 5.57%, tile utilization 58.7% placed and 59.8% routed: met.
- Placed cells 514,091 (8 x 41,938 + 178,587) against about 216,000: missed, as before.
- Stalled standard-cell power was not measured again: the top's stall-window run on r19 gave 360.73 mW in all,
  but the steady window's report of the whole run had not been written when this record was, so no share was
  computed; the figure of record stays r17's 9.6%.
