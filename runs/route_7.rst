Route-7: far clock leaves split, row-crossing registers sized, and the touch-up on its database
=============================================================================================

Run ``route-7`` is ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8`` on a clean checkout of 581a938 with an empty build folder. It differs from route-6 in two steps, both judged first at global route on a copy of route-6's build folder (6 threads, ``grt-7b``):

* ``flow/scripts/post_cts.tcl``: every register more than 200 um from its clock leaf buffer gets a buffer of its own cluster. On route-6 the ADC pointer registers shared leaves whose registers lay up to 1.15 mm from the buffer, and one of them set the ``clk_group0`` port skew in shift (0.627 ns).
* ``flow/scripts/post_global_route.tcl``: every ``sg13g2_sdfrbpq_1`` or ``sg13g2_sdfrbp_1`` whose output net crosses an SRAM row takes the ``_2`` cell. Route-6's worst path started at ``_199142_``, a lane register below the trace row whose net to ``wire35687`` above it read 90 fF from placement and 301 fF once routed, because the route must go round the row.

Placement, tree and global route
--------------------------------

Synthesis and placement are those of route-6 (the same netlist and the same placed database). The tree changed as intended::

    Far leaves: 49 buffers
    Clock balance: latest leaf 5.006 ns, 481 buffers
    [INFO RSZ-0032] Inserted 242 hold buffers.
    Row crossings: 84 registers take twice the drive
    worst slack max -0.087
    [INFO GRT-0018] Total wirelength: 7481988 um

================================ ================ ================
Item                             route-6          route-7
================================ ================ ================
latest leaf at slow              5.307 ns         5.006 ns
balance buffers                  394              481
func hold buffers after the tree 658              242
global route overflow            0                0
global route wire                7.50 m           7.48 m
setup after global route repair  -0.053 ns        -0.087 ns
================================ ================ ================

Repair stage
------------

::

    Before ECO, func, slow: setup WNS -0.850 ns, TNS -8.842 ns, hold WNS -0.397 ns, TNS -8.083 ns
    Repair estimate, func, slow: setup WNS 0.229 ns, TNS 0.000 ns, hold WNS 0.121 ns, TNS 0.000 ns
    [INFO GRT-0009] rerouting 1596 nets.
    [INFO ANT-0002] Found 304 net violations.   (then 12, 2, 1, 0)
    After ECO, func, slow: setup WNS -0.174 ns, TNS -0.213 ns, hold WNS 0.095 ns, TNS 0.000 ns
    ECO cells: 882 added, 50 resized, 35 moved, 398 antenna diodes

The first detailed route read worse than route-6's (-0.850 against -0.554 ns); its worst path ran through a ``sg13g2_buf_1`` placement buffer driving 197 fF, which the stage repaired. The copy ``grt-7b``, routed at 6 threads from the same global route, gave exactly these lines.

Times: synthesis to the global route 20 minutes, first detailed route 17, repair stage 54, finish and GDS 9, so the GDS was written 1 hour 40 minutes after the start.

Sign-off
--------

``make signoff`` ended 3 hours 26 minutes after it started (GDS after 1 hour 40 minutes, ``signoff run`` on 8 cores 1 hour 16 minutes with ``drc`` at 4,634 s, own checks 30 minutes)::

    OPEN  slack        setup/func/slow_1p08V_125C: -0.13885 ns, _201412_/Q to _196749_/D; 1 of 16065 endpoints miss, by 0.1389 ns in all
    OPEN  electrical   slew: 6 pins over; worst _197888_/D 3.053 ns (at most 2.507), _135456_/Y 3.05 ns
                       capacitance: 1 pins over; worst _136746_/Y 303.1 fF (at most 300)
    OPEN  clocks       port_skew/shift/slow_1p08V_125C/clk_group2: 0.64091 ns (at most 0.6), _202719_/CLK at 21.58, mean 20.94
    OPEN  routing      top_layer: 47 nets above Metal5 (the bond pads, the tool row)
    FAIL  rtl          registers: 3740 of 7907 registers' next states differ from the RTL
    FAIL  record       setup_slack_ns: -0.13885, recorded as -0.41934
    PASS  drc          3 of 3 items passed, 4634 s
    PASS  lvs          26 of 26 items passed
    SIGNOFF FAIL hammerhead (not signed off): 24 passed; failed: rtl, record; open: routing, slack, clocks, electrical

================================ ============================== ==============================
Item                             route-6                        route-7
================================ ============================== ==============================
setup, func and capture, slow    -0.419 ns, 7 endpoints         -0.139 ns, 1 endpoint
setup TNS                        -1.894 ns                      -0.139 ns
hold, every mode                 +0.057 ns                      +0.058 ns
slew / capacitance pins at slow  3 / 4                          6 / 1
port skew in shift               clk_group0 0.627 ns            clk_group2 0.641 ns
rtl                              pass                           fail (3,740 registers)
own func IR check                pass (0.85% / 0.63%)           fail (workload run)
hold buffers                     1.94% (1,528)                  1.56% (1,231)
group offsets at fast            3.75, 3.79 ns                  3.80, 3.64 ns
power, IR at the workload        50.94 mW, 0.44% / 0.35%        51.08 mW, 0.44% (worst rail)
DRC markers                      0                              0
================================ ============================== ==============================

The row-crossing registers cured route-6's worst path: ``_195514_`` had +0.656 ns after the first detailed route. The worst path is now a path of about 35 cells with five wire buffers (as the repair stage's own timing shows it), the class that eco-route-4 showed. The slew pins are one two-pin net, from ``_135456_`` (``sg13g2_o21ai_1``, the only size the kit has) at (2,293, 1,249) um to ``_197888_/D`` at (2,391, 1,000) um, which carries 204 fF of wire once routed; the repair stage estimates such a net from placement and sees no fault. The far-leaf buffers cured ``clk_group0``, and ``clk_group2`` now misses by 41 ps at the SPI output register; its branch was not traced.

Two results are new and not understood:

* ``rtl`` fails on 3,740 registers, starting at FIFO synchronizer first stages. ``equiv`` (final netlist against the synthesized one) and ``gatesim`` (14 of 14) pass. ``signoff run --only rtl`` on saved databases of this run placed the change in the repair stage's scan input delay step: the database after the first detailed route passes, and so do copies stopped after ``repair_design``, after the setup repair and after the hold repair; a copy stopped after the 181 scan input delay cells fails with the same 3,740 registers. Each of those cells drives only a scan input (``SCD``) or the next delay cell (checked on all 181), so the step changes no functional path with ``scan_en`` low. Route-6's stage added such cells too and passed ``rtl``; why this set fails the check was not found.
* The own func IR check failed before any drop figure, because its gate-level workload run on ``6_final.v`` failed: ``irq rose while no enabled event was expected, 0 of 82 exchanges done`` at 262.9 us. The same run passed on route-6's netlist, and signoff's ``gatesim`` passed on this one. The check's workload run (``scripts/func_ir.sh`` with the netlist given) fails in the same way, at the same time, on netlists written from the first detailed route and from the repair stage copies after its hold repair and after its scan input delay step. The first detailed route passes ``rtl``, so its function equals the RTL, and the failure is one of the simulation: the run takes its cells without delays, and it comes with the tree: the same run passes on the database after route-6's tree step and fails on the one after 581a938's, whose only change there is the far-leaf buffers (both from the copies at global route, and both pass ``rtl``). A far-leaf buffer gives a register one more clock buffer than the registers that feed it, which in a simulation without cell delays can let new data through in the same clock edge. Which register does so was not traced.

``record`` failed because ``runs/signoff.csv`` held route-6's figures. It was renewed from route-7's build folder by ``signoff run --only slack,power,routing,constrained,exceptions,record --record`` and ``--only size,structure,placement,record --record``, each with its own output folder.

Every other own check passed: floorplan and scan targets (52.36%), scan shift simulation (11,702,190 flop states), four-state, shift IR (VDD 0.88%, VSS 0.72% at 1.25 times the peak window, 93.87 mW, estimate), hold buffers 1.56%, top layer, and group offsets 3.80 and 3.64 ns at fast (8.55 and 8.43 ns at slow).

Touch-up on the same database (``touchup-7``)
---------------------------------------------

``flow/scripts/route_touchup.tcl`` was run on a copy of ``grt-7b``'s routed database (6 threads), which equals route-7's. It repairs once more on the extraction of the final wires and routes only the nets that it changes::

    Touch-up before, func, slow: setup WNS -0.174 ns, TNS -0.213 ns, hold WNS 0.095 ns, TNS 0.000 ns
    Touch-up estimate, func, slow: setup WNS 0.071 ns, TNS 0.000 ns, hold WNS 0.159 ns, TNS 0.000 ns
    Touch-up cells: 44 added, 3 resized, 1 moved
    Touch-up nets routed again: 90
    [INFO ANT-0002] Found 1 net violations.   (then 0)
    [ERROR FLW-0956] The touchup route left 0 routing violations, 0 antenna nets or 0 unrouted nets.

The route converged, and the stage stopped on its own check: ``design_is_routed`` counts the reserved pads' bond nets, which have no wires by design, as unrouted. The check no longer asks it. The rest of the stage (fill, write, extraction, timing of every mode) ran on the written database in a session of those commands::

    Touchup, func, slow: setup WNS -0.003 ns, TNS -0.003 ns, hold WNS 0.160 ns, TNS 0.000 ns
    Touchup, capture, fast: setup WNS 3.544 ns, TNS 0.000 ns, hold WNS 0.080 ns, TNS 0.000 ns
    Touchup, shift, fast: setup WNS 2.914 ns, TNS 0.000 ns, hold WNS 0.080 ns, TNS 0.000 ns

``signoff run`` on the touched-up database (``touchup-7``, 6 cores, its own output folder; the database is route-7's with the stage's 44 cells and its GDS was made by ``make gds`` from it, so it is not a whole ``make signoff`` run)::

    FAIL  slack        fail pending/*: nothing fails under the pending row hammerhead:slack: remove the row
    figures: period_ns=9.708 setup_slack_ns=0.027519 hold_slack_ns=0.075272
    OPEN  electrical   slew: 6 pins over; worst _197888_/D 3.053 ns (at most 2.507)
    OPEN  clocks       port_skew/shift/slow_1p08V_125C/clk_group2: 0.64085 ns (at most 0.6)
    PASS  lvs          26 of 26 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  ir           2 of 2 items passed

Setup is met in every mode at slow (+0.028 ns in func and capture) and hold at fast (+0.075 ns), and the capacitance pin is gone; the six slew pins and the port skew are those of route-7, since the touch-up left their nets alone. The whole run on it ended::

    PASS  drc          3 of 3 items passed, 4846 s
    FAIL  rtl          5 of 6 items passed
    SIGNOFF FAIL hammerhead (not signed off): 24 passed; failed: rtl, slack, record; open: routing, clocks, electrical

``slack`` fails only because ``signoff/pending`` still holds its row, which route-7 needs. ``rtl`` fails as on route-7, since the touch-up starts from its database.

``flow/route.mk`` now runs the touch-up after the repair stage, and its database becomes ``5_route.odb``. No whole ``make signoff`` has run with it yet.

Checks on saved databases
-------------------------

``signoff run --only rtl`` (own output folder each) and the func IR check's workload run (``scripts/func_ir.sh`` given a netlist written from the database) on databases of this work:

============================================== ==================================== ===========================
Database                                       ``rtl``                              func IR workload run
============================================== ==================================== ===========================
route-6's tree step (copy at global route)     pass (global route database)         BENCH PASS
581a938's tree step (grt-7b)                   pass                                 BENCH FAIL, irq at 262.9 us
581a938's global route (grt-7b)                pass                                 not run
route-7, first detailed route                  pass                                 BENCH FAIL, irq at 262.9 us
repair stage stopped after ``repair_design``   pass                                 not run
repair stage stopped after the setup repair    pass                                 not run
repair stage stopped after the hold repair     pass                                 BENCH FAIL, irq at 262.9 us
repair stage stopped after the scan delays     fail, 3,740 registers                BENCH FAIL, irq at 262.9 us
route-7 final                                  fail, 3,740 registers                BENCH FAIL, irq at 262.9 us
============================================== ==================================== ===========================

The stopped copies ran the stage's own commands up to that point and wrote the database (4 threads, on copies of route-7's build folder).

What was not run
----------------

The hand-off views were not rebuilt from route-7 or touchup-7, because ``rtl`` and the func IR workload run fail on their netlists. The own checks were not run on touchup-7.
