r06: SRAM clock taps and tile clock pins at the top
===================================================

In r03 the top's SRAM clock pins were joined to the input net of the nearest tree leaf after the tree was built.
Three node-cache macros (25 fF each, on long wires) landed on one mid-level net, which then took 170 ps, so
those macros were clocked about 64 ps after the registers that drive them, and every register below that net was
160 ps late. Hold repair then put chains of about ten buffers into the node cache's address paths, and the path
from the L1 order list to ``addr_in`` failed setup by 136 ps. The tree builder also lined the tile clock pins up
with the tile model's late clock path, so the tile capture flops came about 43 ps ahead of the top's registers.

The fix (commit 59dcae2): each macro gets its own BUFx12 beside its clock pins, fed from its own branch and
tuned to the mean arrival of the registers it reads from and writes to, less a lead (40 ps for the node cache
and the ray table, 20 ps for the stacks, whose inputs were the worst endpoints at 40). Buffers ahead of each
tile clock pin bring pin arrival plus the tile's insertion delay (271 ps, from r02) to the top's register mean.

On the same netlist:

=========================================== ================ ================
Figure                                      Before           After
=========================================== ================ ================
WNS / TNS                                   -357 / -48.4 ns  -311 / -28.6 ns
Hold buffers (into SRAM pins / scan inputs) 14,591 (3,050 /  8,320 (17 /
                                            8,091)           7,436)
Top register latency                        572 to 881 ps    572 to 607 ps
SRAM pin latency                            605 to 820 ps    532 to 584 ps
Tile capture (pin + 271 ps)                 537 to 556 ps    571 to 594 ps
Placed cells                                124,066          117,833
=========================================== ================ ================

With the RTL of commit 3ff7ad5 the top placed at WNS -297 ps and TNS -40.3 ns, hold +2.9 ps, 113,577 cells and
6,647 hold buffers (5,635 of them on scan inputs). Skew across the tiles and the top's registers is about 43 ps
(the tile's own 269 to 289 ps included), and the beat and stall registers reach the tile capture flops within
32 ps of each other. The tree itself is still the stock one, about 580 ps deep; the planned trunk is not built.
The worst paths are now logic: the leaf index sum in front of the leaf port (-297 ps), the stall register's fan-out
to the tile pins (-152 ps), and the wide dispatch registers' early clock gates (-128 ps).
