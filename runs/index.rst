Runs
====

================== ======== ========= ============ ========== ========= ======== ======= ======== =============================
Run                Commit   Stage     WNS (ns)     TNS (ns)   Hold (ns) Overflow DRC     Area     Record
================== ======== ========= ============ ========== ========= ======== ======= ======== =============================
synth-lanes        843f2c5  synthesis n/a          n/a        n/a       n/a      n/a     0.98 mm2 first_synthesis.rst
================== ======== ========= ============ ========== ========= ======== ======= ======== =============================

Area is standard-cell area with flops counted as scan flops.
