Repair stage with kept guides, tried on route-4
===============================================

On route-4 the repair stage estimated func setup at +0.30 ns and then read -1.22 ns once it had routed again (``route_4.rst``). The stage destroyed every wire and ran a new global route of every net, and nets that the repair had not touched came back on other detours, up to a millimetre long at the west edge of the east strip. Since fc28340 the stage starts an incremental global route before the repair and ends it after legalization, so that only the nets that the repair changed, or whose cells moved, get new guides. Every other net keeps the guides that the first detailed route followed. All signal wires are still destroyed and the detailed router routes every net again along its guides, because around the old wires it had converged badly.

Run ``eco-route-4`` applied ``flow/scripts/route_eco.tcl`` of fc28340 to route-4's ``5_2_route.odb`` (flow 7f008d0 otherwise, 6 threads), in a build folder of its own. Its antenna repair had no ratio margin (that came with 4666b5f).

Reroute
-------

The incremental route gave new guides to 1,446 nets (189 mm of wire) and left no net without guides::

    [INFO GRT-0009] rerouting 1446 nets.
    [INFO GRT-0018] Total wirelength: 188776 um

The detailed route reached no violations in 1 hour 3 minutes at 6 threads, with 6.09 m of wire (route-4's stage: 45 minutes at 8 threads from a new global route). Antenna repair then took three rounds, of 356, 11 and 3 nets, about 21, 10 and 10 minutes. The stage ran 3 hours 3 minutes in all, on a machine shared with another flow run.

The stage's make process was stopped by mistake during the last antenna round, with the stage's log pipe. The OpenROAD session went on, and its output from then on was sent to a second log file. Nothing of the session's work was lost, and the database was written by the stage as usual.

Timing
------

The stage's own figures, on its extraction scaled for each corner:

===================== ============================ ============================ ============================
Mode, corner          before (routed, extracted)   route-4, full reroute        kept guides
===================== ============================ ============================ ============================
func, slow, setup     -0.550 ns, TNS -11.39 ns     -1.217 ns, TNS -14.96 ns     -0.263 ns, TNS -0.28 ns
func, slow, hold      -0.370 ns                    +0.143 ns                    +0.148 ns
func, fast, hold      -0.141 ns                    +0.015 ns                    +0.084 ns
capture, fast, hold   -0.141 ns                    +0.015 ns                    +0.044 ns
shift, slow, setup    +0.222 ns                    +0.321 ns                    +0.275 ns
shift, fast, hold     -0.141 ns                    +0.015 ns                    +0.044 ns
failing endpoints     81 setup, 67 hold (func)     36 setup, 0 hold             2 setup, 0 hold
slew / capacitance    23 / 39 (func)               17 / 18 (func)               13 / 6 (func)
===================== ============================ ============================ ============================

::

    Repair estimate, func, slow: setup WNS 0.303 ns, TNS 0.000 ns, hold WNS 0.139 ns, TNS 0.000 ns
    After ECO, func, slow: setup WNS -0.263 ns, TNS -0.276 ns, hold WNS 0.148 ns, TNS 0.000 ns
    After ECO, capture, fast: setup WNS 3.693 ns, TNS 0.000 ns, hold WNS 0.044 ns, TNS 0.000 ns
    ECO cells: 768 added, 84 resized, 56 moved, 475 antenna diodes

Setup now comes out 0.57 ns under the estimate instead of 1.52 ns, with 2 failing endpoints instead of 36, and the hold margin left at fast rises from 15 to 44 ps. The cells that the repair added are the same as on route-4, since both started from the same database and the repair runs before the reroute.

Sign-off of the repaired database
---------------------------------

After ``do-5_route do-finish`` in the same folder (no GDS was streamed), ``signoff run --only`` ran with the items of route-4's check (every item but ``bench``, ``coverage``, ``mutants``, ``equiv``, ``rtl``, ``drc`` and ``lvs``), 6 cores, from the checkout of 7f008d0 with its build folder pointing at this run. It took 30 minutes::

    SIGNOFF PARTIAL hammerhead (not signed off): 17 passed; open: routing, slack, clocks, electrical
    setup/func/slow_1p08V_125C: -0.20729 ns (at least 0), _201412_/Q to _196327_/D; 2 of 16065 endpoints miss, by 0.2275 ns in all
    port_skew/shift/slow_1p08V_125C/clk_group0: 0.63713 ns (at most 0.6), _199983_/CLK at 5.421, mean 4.784; 1 of 8 port registers over
    slew/func/slow_1p08V_125C: 3 pins over; worst _197888_/D 2.741 ns (at most 2.507), _135456_/Y 2.739 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C: 2 pins over; worst _198694_/Q 313.3 fF (at most 300), _198703_/Q 312.7 fF (at most 300)

================================ ================================ ================================
Item                             route-4 (full reroute)           eco-route-4 (kept guides)
================================ ================================ ================================
setup, func and capture, slow    -1.211 ns, 36 endpoints, -14.81  -0.207 ns, 2 endpoints, -0.23
hold, every mode                 -0.002 ns at fast, 1 scan input  met, +0.056 ns
slew at slow                     7 pins, worst 3.41 ns            3 pins, worst 2.74 ns
capacitance at slow              14 pins, worst 366.5 fF          2 pins, worst 313.3 fF
clock slew at typ                150.3 ps on 1 pin                within 150 ps
port skew                        passes in every mode             clk_group0 in shift 0.637 ns
power (workload)                 51.0 mW                          50.9 mW
================================ ================================ ================================

The worst path now runs from ``_201412_`` to ``_196327_`` through 35 cells, eight of them wire buffers that drive 100 to 183 fF, and is a real path of the logic rather than a detour. The remaining slew and capacitance pins are flop outputs and one gate with loads of about 300 fF. Clock slew at typ now passes, while one ADC capture register of group 0 (``_199983_``) receives its shift clock 0.637 ns after the group's mean, 37 ps over the limit. Its leaf net serves registers up to 1 mm apart, as on route-4.

What was not run
----------------

``drc``, ``lvs``, ``equiv``, ``rtl`` and the RTL-only items were not run on this database, and no GDS was streamed from it. The project's own checks were not run on it.
