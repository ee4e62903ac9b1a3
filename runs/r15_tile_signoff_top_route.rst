r15: the tile's whole sign-off run, and the top routed again
============================================================

The tile was routed with the flow merged after r08 (hold repaired at SS and FF, ports buffered, pins seen by the
placer) and run through the whole sign-off command at commit 6638d48. Every check passed except the record: the
gate-level runs now pass from every start, and the structure check takes the reserved beat bits that the tile's
configuration allows. Setup slack is +43.0 ps at SS, hold +12.1 ps at FF, and power on the workload 25.6 mW. The
record needs a run with ``--record``, which did not fit in the session, so ``rtu_tile:record`` stays open. The
verdicts are in ``signoff/rtu_tile_r15.txt``.

The top was routed at commit 195d0a5 on those tile views. Its placement read WNS -4.7 ps and TNS -22.7 ps at SS
with hold +10 ps, and 131,144 cells (43,625 buffers). Global routing found 13% of the die above what detailed routing
can fill, up to 134% near the band's centre, and the router stopped after three rounds with 3,987 markers (1,167
metal spacing, 1,099 shorts, 797 end-of-line keep-outs, 443 end-of-line spacing, 285 cut spacing) and 120 wiring
faults. On the extracted wires WNS is -126 ps at SS and hold -44.7 ps at FF. The GDS is written
(``runs/rtu_top_routed.png``). No sign-off run was made on this top; the whole run on the layout of r09 stands
for the top, with its open items in the pending list.

The band is the cause: it holds the top's own logic, five times its estimate, at about 80% utilization. The next
round has to shrink that logic or widen the band, which changes the outline, so the RTL is not frozen.
