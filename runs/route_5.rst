Route-5: the bond pads in the RTL, and the repair stage with kept guides
=====================================================================

Run ``route-5`` is the first routed run whose netlist holds the bond pads (RTL 9b69669 with the pad wrappers of 18baebc). It ran from a clean build folder on the flow of 4666b5f at 8 threads: the repair stage keeps the global route guides of every net that it does not change (fc28340, tried first as ``eco-route-4``, ``eco_route4.rst``), and repairs antennas with a 20% ratio margin. The fill of 8d82ea8 streams the GDS.

Placement, tree and routing
---------------------------

Synthesis and placement took 25 minutes. The bond pads add cells but no logic, so placement came out as on route-4: the same region densities (``make region-density``: east strip 0.49, south region 0.43, channel 2 0.43, west strip 0.14), the same legalized wire length (4.77 to 5.14 m) and no setup violation. The tree ended with the latest leaf at 5.307 ns and 394 balance buffers, with 658, 142 and 2 hold buffers in func, capture and shift. Global routing had no overflow and 7.50 m of wire, and setup after its repair was -0.053 ns. The first detailed route ended after iteration 2 as set, with 27,258, 8,009 and 7,199 violations.

Repair stage
------------

::

    Before ECO, func, slow: setup WNS -0.554 ns, TNS -11.355 ns, hold WNS -0.370 ns, TNS -4.630 ns
    Repair estimate, func, slow: setup WNS 0.303 ns, TNS 0.000 ns, hold WNS 0.139 ns, TNS 0.000 ns
    [INFO GRT-0009] rerouting 1448 nets.
    [ERROR FLW-0944] The ECO route left 0 routing violations, 1 antenna nets or unrouted nets.

The detailed route along the kept guides reached no violations in about 55 minutes. Antenna repair then took five rounds, of 365, 16, 4, 3 and 1 nets, and still left ``net34088`` (the input of ``place28572``, a ``sg13g2_buf_2``) at a Metal2 ratio of 256 against 200. Each round had added a diode that the router joined to the net above Metal2. The ratio margin saved no round, since eco-route-4 had needed three without it. The stage stopped after 2 hours 24 minutes and wrote its failed database.

c47503d adds a step for that case: a net still failing after the rounds loses its wires, is routed again and gets one more round. That step and the rest of the stage (route checks, fill, extraction, timing of every mode) were run on the failed database, in a session that repeats the stage's own commands from that point. The net still failed after it was routed again, and the further round cleared it::

    Antenna nets routed again: net34088
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 0 net violations.
    After ECO, func, slow: setup WNS -0.412 ns, TNS -1.908 ns, hold WNS 0.138 ns, TNS 0.000 ns
    After ECO, capture, fast: setup WNS 3.698 ns, TNS 0.000 ns, hold WNS 0.053 ns, TNS 0.000 ns
    After ECO, shift, fast: setup WNS 3.227 ns, TNS 0.000 ns, hold WNS 0.053 ns, TNS 0.000 ns

A new run of the committed flow takes the same path, since the stage is the same up to its failure and the resumed session runs the commands that c47503d adds.

Sign-off
--------

``signoff run --only`` ran every item but ``drc``, ``frozen``, ``rebuilt``, ``levels``, ``goals``, ``faults`` and ``record`` (8 cores, 31 minutes after the final database), and ``drc`` and ``lvs`` beside it on the GDS (6 cores)::

    SIGNOFF PARTIAL hammerhead (not signed off): 22 passed; open: routing, slack, clocks, electrical
    setup/func/slow_1p08V_125C: -0.41934 ns (at least 0), _199142_/Q to _195514_/D; 7 of 16065 endpoints miss, by 1.894 ns in all
    port_skew/shift/slow_1p08V_125C/clk_group0: 0.62738 ns (at most 0.6), _199983_/CLK at 5.397, mean 4.77; 1 of 8 port registers over
    slew/func/slow_1p08V_125C: 3 pins over; worst _197888_/D 2.677 ns (at most 2.507), _135456_/Y 2.675 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C: 4 pins over; worst _198703_/Q 314 fF (at most 300), _198694_/Q 307.6 fF (at most 300)
    PASS  lvs          26 of 26 items passed, 2803 s

``equiv`` and ``rtl`` pass with the bond pads in both netlists, as do ``bench``, ``coverage``, ``mutants``, ``gatesim`` (14 of 14), ``antenna``, ``crossings``, ``constrained``, ``exceptions`` and ``sdc``. Hold is met in every mode and at every corner (worst +0.057 ns at fast). The workload draws 50.9 mW, and its static drop is 0.44% on VDD and 0.35% on VSS. ``routing`` stays open only on ``top_layer``, which still counts the 47 ports on their TopMetal2 bond pads.

================================ ================================ ================================ ================================
Item                             route-4                          eco-route-4                      route-5
================================ ================================ ================================ ================================
setup, func and capture, slow    -1.211 ns, 36 endpoints          -0.207 ns, 2 endpoints           -0.419 ns, 7 endpoints
setup TNS                        -14.81 ns                        -0.23 ns                         -1.89 ns
hold, every mode                 -0.002 ns at fast                +0.056 ns                        +0.057 ns
slew / capacitance pins at slow  7 / 14                           3 / 2                            3 / 4
clocks                           slew 150.3 ps at typ, 1 pin      clk_group0 skew 0.637 ns, shift  clk_group0 skew 0.627 ns, shift
================================ ================================ ================================ ================================

The worst path starts at ``_199142_``, a ``sg13g2_sdfrbpq_1`` whose output drives 301 fF with a 1.89 ns slew (1.61 ns of delay), the same flop that missed the capacitance limit on route-4. The repair stage did not resize it. Its first two endpoints are ``_195514_`` and ``_195515_``; the other five failing endpoints were not read before this record was written. Route-5 and eco-route-4 differ only by the bond pads and by the antenna rounds, whose reroutes moved the result by 0.2 ns.

A touch-up round after the repair stage was tried on eco-route-4's database and is not in the flow: it repaired on the stage's own extraction (24 cells added, 11 resized, estimate +0.097 ns), removed the wires of only the 83 nets that it touched and routed them among the kept wires, which converged in four iterations (1,083, 121, 86 and 0 violations). Its antenna rounds then met the same single net again (5, 1, 1, 1 nets), and it was stopped before it ended.

Own checks
----------

On the final database: ``make hold-buffers`` 1.94% of cell area (1,528 cells), ``make top-layer`` PASS, ``make check-floorplan`` CHECK PASS (utilization 52.36%, chains 1,273 and 1,274), ``make group-offsets`` steps of 3.75 and 3.79 ns at fast (8.46 and 8.77 ns at slow).

What was not run
----------------

``drc`` had not ended when the machine that held route-5's build folder was shut down, and the folder was lost with it, so the kit decks have not yet been seen on a GDS with the fill of 8d82ea8 beyond the density deck on route-4's layout. ``make scan-sim``, ``make func-ir``, ``make shift-ir`` and ``make four-state`` were not run on route-5, and no whole ``make signoff`` was made. The hand-off views were not rebuilt.
