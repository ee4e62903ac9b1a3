Runs
====

One row for each run that decided something. WNS, TNS and hold are at the SS corner with 5% derates and 27 ps
setup uncertainty, from the placement session's estimate of the wires, up to r07. From r08 on, the routed rows give
setup at SS and hold at FF on extracted wires, from the sign-off run where one was made. Overflow counts tracks over
the capacity that the layer adjustments leave, and DRC the router's markers. Area is the placed standard-cell area
without the macros.

====== ========== =========== ============== ========= =========== ======== ========= ===== ========== ==============================
Run    Level      RTL commit  Stage reached  WNS (ps)  TNS (ns)    Hold     Overflow  DRC   Area (um2) Record
====== ========== =========== ============== ========= =========== ======== ========= ===== ========== ==============================
r01    both       b9da6e8     synthesis      n/a       n/a         n/a      n/a       n/a   n/a        ``r01_first_synthesis.rst``
r02    rtu_tile   b9da6e8     placement      0         0           +12.5    not run   n/a   5,355      ``r02_placement.rst``
r03    rtu_top    b9da6e8     placement      -395.8    -452.7      +1.0     not run   n/a   16,496     ``r02_placement.rst``
r04    rtu_top    0093a7f     bench          n/a       n/a         n/a      n/a       n/a   n/a        ``r04_throughput.rst``
r05    rtu_top    a8bd9f8     bench          n/a       n/a         n/a      n/a       n/a   n/a        ``r05_resume_order.rst``
r06    rtu_top    3ff7ad5     placement      -297      -40.3       +2.9     not run   n/a   n/a        ``r06_clock_taps.rst``
r07    rtu_top    ba213dd     placement      -138      -8.9        +1.9     not run   n/a   17,707     ``r07_top_paths.rst``
r08    rtu_tile   feef3a0     sign-off       +49.6     0           +9.8     3         0     5,692      ``r08_tile_route.rst``
r08b   rtu_tile   feef3a0     sign-off part  +42.5     0           +10.5    13        0     5,728      ``r08_tile_route.rst``
r09    rtu_top    feef3a0     GDS            -400      -171.3      -51.3    693       5,273 18,030     ``r09_top_route.rst``
r10    rtu_top    ba213dd     placement      -152      -8.7        +5.6     not run   n/a   18,171     ``r10_clock_trunk.rst``
r11    rtu_top    feef3a0     bench          n/a       n/a         n/a      n/a       n/a   n/a        ``r11_throughput.rst``
r12    rtu_top    f97f1c3     placement      -67       -2.07       +8.2     not run   n/a   19,975     ``r12_port_placement.rst``
r13    both       6f1dacd     mutants        n/a       n/a         n/a      n/a       n/a   n/a        ``r13_release_mutants.rst``
r14    rtu_top    26aa9d1     placement      0         0           +10.5    not run   n/a   20,254     ``r14_top_placed_closed.rst``
r15    rtu_tile   6638d48     sign-off       +43.0     0           +12.1    3         0     n/a        ``r15_tile_signoff_top_route.rst``
r15b   rtu_top    195d0a5     GDS            -126      n/a         -44.7    13% area  3,987 20,200     ``r15_tile_signoff_top_route.rst``
====== ========== =========== ============== ========= =========== ======== ========= ===== ========== ==============================
