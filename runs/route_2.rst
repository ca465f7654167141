Route-2: detailed routing of the data-flow floorplan
====================================================

Run ``route-2`` is closure trial 3 (``closure_1.rst``: correction engine in the east strip, clock mux cluster, 200 um centre gap, chains ending at their pads) taken past global routing with the setup-only repair step (``flow/scripts/post_global_route.tcl``) and into detailed routing. It started from the frozen RTL (9b69669) and route-1's synthesis, on the flow of d3ae2ad with the global-route step of c31a839, at 8 threads.

Global route
------------

The global route ended with no overflow and 7.06 m of wire. Setup repair on the global routes took func at slow from -1.319 ns to -0.750 ns, where it stalled::

    Total          4680704        773279           16.52%             0 /  0 /  0
    final |       4 |      53 |        6 |      0 |    11 |    +0.0% |   -0.750 |        0.0 |      -57.6 |    128 | _202183_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -0.750
    tns max -57.630

The worst path reads ET0 (``u_bank0``) into its capture register in channel 1. The SRAM's clock pin had been hung on a buffer 1,381 um away, chosen by its lead over the latest leaf of its own group, while the capture row belongs to another group whose leaves come 0.2 ns earlier. With placement parasitics the same path has +1.0 ns, so almost all of the loss is that clock wire routed round the macro rows. The choice was changed after this run (c31a839) and judged at the clock tree only.

Detailed route
--------------

========== ============== =========================
Iteration  Violations     Note
========== ============== =========================
0          28,686         route-1: 21,621
1          11,442         route-1: 4,762
2          11,483         route-1: 4,083
3          1,557          route-1: 70
4          651
5          572
7          344
8          320            Metal2 shorts 166, Metal2 spacing 98
10         247
12         217
14         193
15         147
16         147            Metal2 shorts 67, Metal2 spacing 35, Metal4 30
========== ============== =========================

Route-1 reached zero in its fourth iteration. Route-2 converged much more slowly, about 4 to 6 minutes an iteration on one thread at the end, and held at 147 violations for two iterations, so the run was stopped in its 17th iteration. Its remaining violations are mostly shorts and spacing on Metal2, which points at pin access in the densest region. The east strip now holds the correction engine at a placed density of 0.64, against 0.16 in route-1, and its Metal2 also carries the vertical routes that the engine's own nets need. Wire length after iteration 8 is 5.58 m (route-1 5.92 m).

What was not run
----------------

Route-2 did not reach fill, the final stage or the GDS, because detailed routing was stopped, so no ``signoff`` item, no own check and no hand-off view was taken on it. The DRC fixes of 20d09d4, the bond pad's Liberty view and the removed ``scan_out`` exceptions therefore remain unproven.

Next
----

- Give the east strip room for its routes: a lower density in the correction region (the strip below the point table and the east ends of channel 1, which holds 0.10, are free), or a lower Metal2 adjustment only there.
- Build the tree again with the SRAM clock choice of c31a839, and repair hold on the routed database (``make eco``).
