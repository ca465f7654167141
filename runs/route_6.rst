Route-6: the first whole ``make signoff`` since route-1
=======================================================

Run ``route-6`` is ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8`` on a clean checkout of 26feee6 with an empty build folder: RTL 9b69669 with the bond pads of 18baebc, the flow of 4666b5f with the antenna step of c47503d, the fill of 8d82ea8. It is the first whole sign-off run since ``route-1``, and the first that ran the kit's decks on the fill of 8d82ea8.

Times
-----

============================== ========= =============
Stage                          ended     took
============================== ========= =============
synthesis, floorplan           11:24     2 min
placement                      11:31     8 min
clock tree and mode repairs    11:38     6 min
global route                   11:45     7 min
first detailed route           12:02     18 min
repair stage                   13:09     67 min
finish, GDS with seal and fill 13:17     8 min
``signoff run`` (8 cores)      14:26     69 min (``drc`` 4,112 s)
own checks                     14:58     32 min
============================== ========= =============

The whole target took 3 hours 36 minutes. These times come from the dates of the stage logs.

Repair stage
------------

The stage took the same path as on route-5, round for round, and needed no resumption: the step of c47503d cleared the one net left after the antenna rounds (``runs/route_5.rst``)::

    Before ECO, func, slow: setup WNS -0.554 ns, TNS -11.355 ns, hold WNS -0.370 ns, TNS -4.630 ns
    [INFO GRT-0009] rerouting 1448 nets.
    [INFO ANT-0002] Found 365 net violations.   (then 16, 4, 3, 1, 1, 1)
    Antenna nets routed again: net34088
    [INFO ANT-0002] Found 0 net violations.
    After ECO, func, slow: setup WNS -0.412 ns, TNS -1.908 ns, hold WNS 0.138 ns, TNS 0.000 ns
    After ECO, capture, fast: setup WNS 3.698 ns, TNS 0.000 ns, hold WNS 0.053 ns, TNS 0.000 ns
    After ECO, shift, fast: setup WNS 3.227 ns, TNS 0.000 ns, hold WNS 0.053 ns, TNS 0.000 ns
    ECO cells: 769 added, 84 resized, 56 moved, 506 antenna diodes

Sign-off
--------

::

    FAIL  drc          3 of 4 items passed, 4112 s
            fail pending/*: nothing fails under the pending row hammerhead:drc: remove the row
    FAIL  record       12 of 18 items passed, 0 s
    SIGNOFF FAIL hammerhead (not signed off): 24 passed; failed: drc, record; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

``drc`` ran the kit's 863 KLayout rules and the density deck on the GDS and found no marker (``drc_violations`` 0), and the GDS holds every shape and cell of the database. It fails only because ``signoff/pending`` still held a row for it; the row is removed with this record. ``record`` fails because ``runs/signoff.csv`` still held route-1's figures (setup -2.818 ns, hold -0.461 ns, 53.67 mW); its figures were renewed from route-6's build folder by ``signoff run --only slack,power,routing,constrained,record --record`` and ``--only exceptions,record --record`` (same figures as above; ``exceptions`` 28, 8,699 excepted endpoints).

The open items are those of route-5, with the same figures: setup -0.419 ns at slow on 7 endpoints (TNS -1.894 ns) from ``_199142_/Q`` (``sg13g2_sdfrbpq_1`` driving 301 fF with a 1.89 ns slew) to ``_195514_/D``; 3 slew pins (worst ``_197888_/D`` 2.677 ns against 2.507 ns) and 4 capacitance pins (worst ``_198703_/Q`` 314 fF against 300 fF); ``clk_group0`` port skew 0.627 ns in shift (``_199983_``); and ``routing:top_layer``, the tool row. Hold is met in every mode (+0.057 ns). ``lvs`` 26 of 26, ``gatesim`` 14 of 14, ``equiv``, ``rtl``, ``bench``, ``coverage`` (100% lines, 98.99% branches), ``mutants`` (26 of 30, 17 of 20), ``ir`` (VDD 0.44%, VSS 0.35% at 50.94 mW), ``power``, ``macros``, ``grid``, ``antenna``, ``sdc``, ``exceptions``, ``constrained``, ``crossings`` and ``corners`` pass.

Own checks
----------

Every own check of ``make signoff`` passed on route-6::

    CHECK PASS                      (make check-floorplan: utilization 52.36%, chains, groups, keep-out)
    SCAN SHIFT PASS: 6 chains of 1274 flops at most, 11702190 flop states and 1554 scan_out bits checked
    FOUR STATE PASS: control outputs known in all 2768 clk cycles from reset, 4 exchanges
    FUNC IR PASS: VDD 10.18 mV (0.85%), VSS 7.54 mV (0.63%) at 1.25 times the peak window (61.32 mW), limit 2% of 1.2 V
    SHIFT IR PASS: VDD 10.91 mV (0.91%), VSS 9.66 mV (0.81%) at 1.25 times the peak window (93.47 mW), limit 2% of 1.2 V
    HOLD BUFFERS PASS: 1.94% of cell area, limit 8% (1528 hold buffers of 24,952 um2 in 1,288,233 um2; 1528 sg13g2_dlygate4sd3_1)
    TOP LAYER PASS: 82178 signal nets wired on Metal5 or below, and only the 47 ports above it, each on its bondpad_70x70
    GROUP OFFSETS PASS: steps 3.75 and 3.79 ns, at least 3.0 ns   (fast)
    GROUP OFFSETS PASS: steps 8.46 and 8.77 ns, at least 0 ns     (slow)

The IR figures of the own checks rest on static analysis with the project's own activity windows and are estimates.

What was not run
----------------

The hand-off views (``make handoff``) were not rebuilt from route-6's database.
