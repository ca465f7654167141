Repair on the routed database, tried on route-1
===============================================

``make eco`` (``flow/scripts/route_eco.tcl``, the 5_route.odb rule of ``flow/route.mk``) repairs timing on the routed database before fill. It extracts parasitics with OpenRCX, scales them for each corner as sign-off scales its extraction (slow 1.11, fast 0.89, ``ECO_RC_FACTORS``), times func, capture and shift, repairs slew, capacitance, setup (with a 0.3 ns margin) and hold, locks the cells that the repair left alone and legalizes the rest, freeing locked neighbours within 10, 25, 50 and 100 um of a cell that cannot be placed. It then routes again, repairs antennas, fills, and extracts and times every mode again. The earlier draft of this repair failed on route-1 when one new buffer found no place among locked cells (DPL-0036). The stage fails on a router or antenna violation, a failed extraction or a failed legalization.

It was run on a copy of route-1's ``5_2_route.odb`` at 4 threads. The figures below come from a run of an earlier state of the script. The script was edited after that run started, and the run of the committed state on the same database had not finished when this record was written. From the log of the earlier run::

    Before ECO, func, slow: setup WNS -2.895 ns, TNS -676.097 ns, hold WNS -0.465 ns, TNS -6.953 ns
    Repair estimate, func, slow: setup WNS -0.147 ns, TNS -0.458 ns, hold WNS 0.040 ns, TNS 0.000 ns
    After ECO, func, slow: setup WNS -2.709 ns, TNS -104.840 ns, hold WNS 0.008 ns, TNS 0.000 ns
    After ECO, func, fast: setup WNS 3.923 ns, TNS 0.000 ns, hold WNS 0.012 ns, TNS 0.000 ns
    After ECO, shift, slow: setup WNS -0.873 ns, TNS -2.229 ns, hold WNS -0.168 ns, TNS -0.301 ns
    ECO cells: 477 added, 430 resized, 303 moved, 43 antenna diodes

================= ============== ============== ==============
Func, slow        Before         Estimate       After reroute
================= ============== ============== ==============
setup WNS         -2.895 ns      -0.147 ns      -2.709 ns
setup TNS         -676.1 ns      -0.46 ns       -104.8 ns
setup endpoints   666            7              276
hold WNS          -0.465 ns      +0.040 ns      +0.008 ns
================= ============== ============== ==============

Hold is cleared in func and capture at both corners, and setup TNS falls by a factor of six, but the worst setup path comes back after the new route: the repaired long nets of route-1's spread correction engine are routed round the macro rows again, which the estimate of the repair did not see. Shift still misses hold by 0.168 ns at slow on two endpoints. These figures come from the stage's own extraction, not from ``signoff``, and the stage has not yet run on route-2, whose placement removes most of those long nets.

The committed state of the script was then run on the same database. It repaired, legalized and routed again with no router or antenna violation, and its hold buffers came to 3.71% of cell area, but its final route check stopped the stage::

    [ERROR FLW-0944] The ECO route left 0 routing violations, 0 antenna nets or unrouted nets.

The database it wrote on failure holds one net without wires, ``net43329``, between two ``sg13g2_buf_1`` cells that the repair added. The reroute left that net out, so ``make eco``, and with it ``make route`` and ``make signoff``, fails until the stage routes every net that the repair creates. The cause was not found before this record was written.
