Runs
====

================== ============= ========= ============ ========== ========= ======== ======= ======== =============================
Run                Commit        Stage     WNS (ns)     TNS (ns)   Hold (ns) Overflow DRC     Area     Record
================== ============= ========= ============ ========== ========= ======== ======= ======== =============================
synth-lanes        843f2c5       synthesis n/a          n/a        n/a       n/a      n/a     0.98 mm2 first_synthesis.rst
place-scan-1       after 26f7d17 placement -1.55        -153.31    n/a       24.2%    n/a     0.98 mm2 first_placement.rst
place-scan-3       after 26f7d17 placement 0.00         0.00       -0.63     24.2%    n/a     0.95 mm2 first_placement.rst
place-stitch       0febdee       placement 0.00         0.00       n/a       24.2%    n/a     0.95 mm2 first_placement.rst
grt-trial          94c9d78       global rt -2.17        -185.03    n/a       0        n/a     n/a      first_global_route.rst
================== ============= ========= ============ ========== ========= ======== ======= ======== =============================

Area is standard-cell area with flops counted as scan flops.
Overflow at placement is the placer's estimate of overflowed routing tiles; at global route it is the router's overflow.
