Route-10: the routed-database repair closes on the extraction
===============================================================

Run ``route-10`` is ``make gds FLOW_THREADS=10`` on a clean checkout of 98e520e with an empty build folder, pulled to 4195413 before the routed-database stages ran (below), then ``signoff run signoff/hammerhead.toml -j 8`` and the own checks with their bad-input twins in the same checkout, side by side. The commits after 98e520e change only the two routed-database stages, their settings, the IR script's session limit and the documents. The GDS took 3 hours 37 minutes from the start to the GDS, with the touch-up's four rounds about an hour of it and a stop of a few minutes at the first touch-up (below), the ``signoff`` run 1 hour 40 minutes (``drc`` 6,010 s of it), beside ``func-ir``'s six power sessions.

Cause of route-9's setup miss
-----------------------------

Route-9's flow read +0.038 ns after its second touch-up round, and ``signoff`` -0.311 ns. The two timers agree on the same files: OpenSTA with one corner or two, on route-9's final database with ``signoff``'s extraction or on the touch-up's database with the flow's own extraction, gives -0.3111 ns on ``_200330_`` to ``_194130_`` each time. The +0.038 ns was the touch-up's estimate, printed after the repair and before the changed nets were routed. The flow's final line, after routing and extraction, already read the miss::

    Touch-up round 2 before, func, slow: setup WNS -0.264 ns, TNS -1.033 ns
    Touch-up round 2 estimate, func, slow: setup WNS 0.038 ns, TNS 0.000 ns
    Touchup_2, func, slow: setup WNS -0.311 ns, TNS -0.731 ns

The repair estimates every net it changes from placement with the platform's wire values, which carry no corner scaling and no allowance for routing. In round 2 one buffer and two pin swaps took the path from -0.263 to +0.038 ns. A pin swap re-estimated the ``sg13g2_a221oi_1`` output net at 30 fF, and it came back from the router at 50 fF with 1.04 ns of slew. Over all of route-9's nets, the extraction before corner scaling is 1.10 times the placement estimate in sum, and on nets over 40 fF 1.14 times at the median and 1.43 at the 90th percentile. The slow corner adds 1.12 on top. The flow had only two rounds, so the second round's estimate was never checked against its own wires. ``fanout40594``, the ``sg13g2_buf_1`` at 314.8 fF, came from the same second round's ``repair_design`` on an estimated net.

Parasitics, derates and clock propagation were ruled out: both stages extract with the kit's OpenRCX rules and the same via resistances, scale capacitance by 1.12 and 0.88 with resistance nominal as ``signoff`` does, and read the mode SDCs with their 5% derates and propagated clocks.

Fix
---

* 78ce241: each corner's wire values for the placement estimates of changed nets are scaled by the corner's extraction factor and by ``ECO_ESTIMATE_FACTOR`` (1.3, between the median and the 90th percentile above), in both routed-database stages. The touch-up repeats its round while the last extraction misses setup or hold or has a routed net over its slew or capacitance limit, up to ``TOUCHUP_ROUNDS`` (4), and the round after the last only reports.
* 4195413: a net that diodes and routing leave over its antenna ratio is split by an ``sg13g2_buf_8`` beside each violating gate pin. Trying 78ce241's touch-up on route-9's routed database, round 1 stopped on one net whose Metal3 reached 271 times a ``buf_4`` input's gate area (limit 200) after three rounds of diodes and routing.

Stage figures
-------------

Func setup at slow as each stage printed it:

=========================================== ============== ==============
Line                                        Route-9        Route-10
=========================================== ============== ==============
Before the repair stage (extracted)         -0.790 ns      -0.484 ns
Repair stage estimate                       -0.083 ns      -1.080 ns
After the repair stage (extracted)          -0.599 ns      -0.053 ns
Touch-up round 1 estimate                   +0.040 ns      +0.134 ns
Touch-up round 2 before (extracted)         -0.264 ns      +0.101 ns
Touch-up round 2 estimate                   +0.038 ns      +0.101 ns
Touch-up round 3 before (extracted)         n/a            +0.099 ns
Touch-up round 4 before (extracted)         n/a            +0.138 ns
Final (extracted)                           -0.311 ns      +0.138 ns
=========================================== ============== ==============

From the touch-up on, each estimate lies within 0.04 ns of the extraction that follows it. The repair stage's estimate is now pessimistic: it read -1.080 ns where its wires gave -0.053 ns. Its setup repair found +0.021 ns after 66 moves and then fell to -1.1 ns while it worked on other endpoints, most likely where a move re-estimated a long net that the router had put on Metal4 or Metal5 at the platform's average resistance times 1.3. The routed result was the better for it, so it was left as it is.

The touch-up ran all four rounds and ended with::

    [WARNING FLW-0960] After 4 touch-up rounds: setup 0.138 ns, hold 0.076 ns, 10 routed nets over the slew or capacitance limit.

The ten nets join the ten output pads to their bond pads, which carry the 5 pF board load of the mode SDCs (7.22 ns of slew at the pad pin). The buffer step finds no load to split on them, but the stop test counts them, so every round ran although setup and hold were met from round 2 on. ``signoff`` judges those pins by their ``[[timing.macro_pin]]`` entries. Rounds 3 and 4 changed one cell each.

Run notes
---------

The ``make gds`` of 98e520e had read ``flow/route.mk`` before the pull, so its touch-up recipe lacked ``TOUCHUP_ROUNDS`` and stopped at the first round (``can't read "::env(TOUCHUP_ROUNDS)"``). The touch-up command and the lines after it in the recipe of 4195413 were run by hand on the repair stage's ``5_3_fillcell.odb``, and ``make gds`` went on from there. A first ``make gds`` after that began the tree stage again, because ``flow/config_route.mk``, which holds the settings of every stage after placement, is among its inputs. It was stopped in the tree stage's repair, and the dates of the later stages' files were set after those of the tree stage's files, whose contents are no longer the ones that global routing read. A clean build of 4195413 runs the same commands, and the routed-database stages' code that ran is that of 4195413.

Sign-off
--------

The whole run, which read the pending rows of route-9, ended::

    FAIL  electrical   25 of 31 items passed
            fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_core.u_error_terms.u_bank0.u_macro/A_CLK 0.3836 ns (at most 0.38)
            fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    FAIL  slack        57 of 59 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    PASS  lvs          26 of 26 items passed, 3206 s
    PASS  drc          3 of 3 items passed, 6010 s
    FAIL  record       16 of 18 items passed
            fail setup_slack_ns: 0.13811, recorded as -0.31111 (within 0.194)
    SIGNOFF FAIL hammerhead (not signed off): 26 passed; failed: slack, electrical, record; open: routing; not applicable: frozen, rebuilt, levels, faults

The same slew line stands in shift and capture. 30a8d7e removes the five rows and lists the ``A_CLK`` slew in its place, and ``signoff run --only lock,design,bench,size,placement,crossings,slack,clocks,electrical,routing,sdc,constrained,exceptions,power,goals,record --record`` on route-10's results in a clean checkout of 30a8d7e gave::

    PASS  slack        57 of 57 items passed, 580 s
    OPEN  electrical   25 of 28 items passed, 579 s (the A_CLK slew in three modes, pending)
    OPEN  routing      5 of 6 items passed (top_layer, the tool row)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL hammerhead (not signed off): 13 passed; open: routing, electrical; not applicable: record

The pin's net is ``clock_balance_215_out``: a ``buf_16`` of group 2's tree at (2410, 1756) um drives ``clkbuf_2_3_0_clk_group2_regs`` beside it and the ``A_CLK`` pins of banks 0 and 1 at (825, 2495) and (1809, 2495) um, 290 fF of wire. The slew at the far pin is the wire's. The touch-up skips macro pins in its long-net step, since it was written for pads, so the flow never buffered it. Trial pins-10 below mends it.


Figures
-------

============================================ ======================= =======================
Figure                                       Route-9                 Route-10
============================================ ======================= =======================
Setup, func and capture, slow                -0.311 ns (7 endpoints) +0.138 ns
Setup, shift, slow                           +1.478 ns with e9ed6b2  +2.655 ns
Hold, worst of every mode and corner         +0.048 ns               +0.042 ns (shift and capture, fast)
Pins over a capacitance limit                1 (314.8 fF)            0
Pins over a slew limit                       0                       1 (A_CLK, 0.3836 ns at fast)
Power on the workload run                    23.707 mW               23.685 mW
Cell area after routing                      1.28 mm2                1.28 mm2
Hold buffers                                 2.89%                   2.96%
Func IR, 1.25 x peak (estimate)              64 points only          VDD 0.77%, VSS 0.63% (whole sweep)
Shift IR, 1.25 x peak (estimate)             VDD 0.93%, VSS 0.95%    VDD 0.92%, VSS 0.94%
``signoff`` static IR at the workload        0.28%                   0.28%
DRC markers, LVS                             0, 26 of 26             0, 26 of 26
============================================ ======================= =======================


Own checks
----------

The own checks and their bad-input twins ran on route-10's files beside the ``signoff`` run, ``func-ir`` with ``IR_JOBS=6``. Every one passed::

    CHECK PASS  (check-floorplan: utilization 52.32%, groups 2550/2550/2550, chains of 1275)
    SCAN SHIFT PASS: 6 chains of 1275 flops at most, 11719800 flop states and 1548 scan_out bits checked
    FOUR STATE PASS: control outputs known in all 2768 clk cycles from reset, 4 exchanges
    HOLD BUFFERS PASS: 2.96% of cell area, limit 8% (2326 hold buffers of 37,961 um2 in 1,282,164 um2; 2323 sg13g2_dlygate4sd3_1, 3 sg13g2_buf_2)
    TOP LAYER PASS: 82131 signal nets wired on Metal5 or below, and only the 47 ports above it, each on its bondpad_70x70
    GROUP OFFSETS PASS: steps 3.89 and 3.71 ns, at least 3.0 ns
    GROUP OFFSETS PASS: steps 8.95 and 8.55 ns, at least 0 ns; mux margins 14.22 and 5.24 ns with clk low 25.0 ns before scan_en changes
    SCAN ENABLE PASS: clk must stay low 6.232 ns after scan_en changes (_195406_/SCE), tester waits 10.0 ns
    SHIFT IR PASS: VDD 11.07 mV (0.92%), VSS 11.26 mV (0.94%) at 1.25 times the peak window (87.71 mW), limit 2% of 1.2 V
    FUNC IR PASS: VDD 9.23 mV (0.77%), VSS 7.57 mV (0.63%) at 1.25 times the peak window (33.74 mW), limit 2% of 1.2 V

``func-ir`` covered the whole 512-point sweep: the traced gate-level workload run and its twin without a dump took about 30 minutes with the build, the cut into 1,580 windows of 100 cycles 20 minutes, the power rating of every window in six sessions 27 minutes and the grid 4 minutes (4,844 s in all). Both IR figures rest on the typical Liberty and are estimates.

Each twin ended ``BAD INPUTS PASS``: ``check-floorplan-bad``, ``four-state-bad``, ``scan-sim-bad``, ``shift-ir-bad``, ``hold-buffers-bad``, ``top-layer-bad``, ``group-offsets-bad``, ``scan-enable-bad`` and ``func-ir-bad``, whose weak-grid case read::

    PASS weak               removed 33 VDD stripes, TopMetal1 at 0.168 ohm/sq: FUNC IR FAIL: VDD 33.40 mV (2.78%), VSS 12.08 mV (1.01%) at 1.25 times the peak window (33.49 mW)

The hand-off views were rebuilt from route-10 (``handoff_route10.rst``).

Trial pins-10
-------------

``make macro-pins FLOW_THREADS=4`` (30a8d7e) ran on route-10's routed database. It found the one pin and put an ``sg13g2_buf_4`` beside it::

    Macro input pins over their slew limit: 1 u_core.u_error_terms.u_bank0.u_macro/A_CLK
    Macro pin buffers: 1 added, 0 moved, 2 nets routed again
    Macro pins after, func, slow: setup WNS 0.019 ns, TNS 0.000 ns, hold WNS 0.103 ns, TNS 0.000 ns
    Macro pins after, capture, fast: setup WNS 3.741 ns, TNS 0.000 ns, hold WNS 0.042 ns, TNS 0.000 ns

``signoff run --only lock,design,electrical,slack -D final=5_5_macro_pins`` on its database passed every slew item (its other failures were the setup and capacitance rows that the checkout still listed) and gave ``setup_slack_ns=0.018662 hold_slack_ns=0.042046``. Func setup fell from +0.138 to +0.019 ns, and the path that sets it was not read. No GDS, DRC or whole run was made from it, and ``make gds`` does not run the stage yet.


Not run or not checked
----------------------

* ``make signoff`` itself did not run: its parts ran side by side by hand (``make gds``, then ``signoff run -j 8``, and each own check and twin by its own ``make`` target), because the func IR rating needs six sessions beside the ``signoff`` run to end within the session.
* The kit's ``antenna.drc`` deck and its stricter copy were not run on route-10's GDS (the ``antenna`` item passed).
* The clock tree aims were not measured on route-10.
* The touch-up's trial on route-9's database (before 4195413) stopped on its antenna net in round 1, so the scaled estimates were not judged on route-9's layout after routing. The split of 4195413 was then run alone on that stopped database and cleared the net (``ANTENNA TEST PASSED``, one ``buf_8`` added).

