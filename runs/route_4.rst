Route-4: the measurement logic held below the trace row
=======================================================

On route-3 the worst setup paths after the repair stage belonged to the settling controller, whose state registers sat in channel 2 beside the register file while its counters sat in the south region, so every one of those paths crossed row 4 round the trace macros (``route_3.rst``). Run ``route-4`` holds the whole measurement path below the trace row, repairs hold in the test modes in the repair stage, and puts the pad straps on the manufacturing grid. It starts from the synthesis of route-3 (frozen RTL 9b69669) and a new floorplan, on the flow of 7f008d0, at 8 threads, and so predates the bond pads in the RTL (18baebc).

Changes against route-3
-----------------------

- Pad straps (6e12dc0): finger edges and via rows are rounded to the 5 nm grid. Route-3's back-end deck had 680 TopVia2 and 50 TopMetal2 off-grid markers on the straps of the west, south and east supply pads. A count over every special wire of the new floorplan database finds none off the grid (88,755 boxes).
- Measurement region (19a0a2a): ADC capture, the sample FIFOs, lanes, NCO, window and settling controller form one region for global placement, from the west core edge to the east strip and from the south core edge to 40 um below the trace macros (1,858 x 508 um). A first attempt with the measurement unit alone pushed the FIFOs and the capture flops out of the south region (its flops fell from 2,731 to 1,756, and channel 2 rose to 0.58), because global placement keeps every cell that is not a member out of a region.
- Repair stage (86ffead): hold is repaired with a margin of 0.1 ns, and the scan inputs that miss hold in capture or shift get delay cells. Each test mode lists them in a session of its own on the extracted database (``flow/scripts/scan_hold_list.tcl``).
- First detailed route (fcda6d2, 7f008d0): it ends with iteration 2 and leaves the antennas to the repair stage, which destroys every wire and routes again anyway.
- Fill (6f2aec8): Metal2 starts with 4.4 um tiles within 800 um of the keep-out.

Placement
---------

::

    Region correction: 30322 cells, 458045 um2 in 588 x 1753 um, density 0.44
    Region measure: 22147 cells, 367305 um2 in 1858 x 508 um, density 0.39
    [INFO RSZ-0098] No setup violations found

Region densities at placement (``make region-density``)::

    region          cells  flops   cells um2    rows um2 density
    west strip        856    241       21713      156519    0.14
    south region    24876   2649      382920      900983    0.43
    channel 2        7971   1052      134763      310835    0.43
    channel 1        2605    255       39761      397761    0.10
    centre gap       1066     80       16834      164464    0.10
    east strip      38964   3364      558911     1137964    0.49

The west strip now holds the channel 0 and 1 capture flops at the south-west corner, inside the region. Legalization took the wire length from 4.77 to 5.14 m (route-3: 4.21 m after legalization), because the region spreads the measurement logic over its whole area at 0.39.

Clock tree and global route
---------------------------

The tree and its balance ended with the latest leaf at 5.31 ns (394 balance buffers; route-3: 5.05 ns, 367). After the tree, func setup was +0.303 ns and hold +0.035 ns at slow, with 658 hold buffers in func, 142 in capture and 2 in shift. Shift setup was +0.007 ns at slow.

Global routing ended with no overflow and 7.50 m of wire (route-3: 6.54 m). Setup repair on the global routes took func at slow from -0.983 ns (42 endpoints) to -0.053 ns (TNS -0.078 ns)::

    [INFO GRT-0018] Total wirelength: 7499930 um
        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.983 |      -25.2 |      -10.7 |     42 | _195514_/D
    worst slack max -0.053

The worst endpoint before repair was ``u_core.result_words[126]``, the hand-over register between the lanes' normalizer in the south region and the correction engine, placed in channel 2 at (1,899, 1,395) um. That met the gate for detailed routing.

Detailed route
--------------

The first detailed route ended after iteration 2 as set, in 47 minutes (route-3: about 85 minutes to a clean route with its antenna rounds), with 6.10 m of wire::

    [INFO DRT-0199]   Number of violations = 27252.
    [INFO DRT-0199]   Number of violations = 8035.
    [INFO DRT-0199]   Number of violations = 7315.

Every net had its wires, and the first route took 47 minutes where route-3's took about 85 minutes with its antenna rounds.

Repair on the routed database
-----------------------------

The repair stage started from a much better database than on route-3: -0.550 ns of setup in func against -2.082 ns. Each test mode listed its scan inputs within the hold margin (228 in all), and 236 delay cells went in front of them. The stage took 1 hour 54 minutes: 45 minutes to a clean detailed route from a new global route, then two antenna rounds (331 nets, then 7) of 50 minutes, because the first route had left every antenna to this stage.

===================== ============================ ============================
Mode, corner          before (routed, extracted)   after (rerouted, extracted)
===================== ============================ ============================
func, slow, setup     -0.550 ns, TNS -11.39 ns     -1.217 ns, TNS -14.96 ns
func, slow, hold      -0.370 ns                    +0.143 ns
func, fast, hold      -0.141 ns                    +0.015 ns
capture, fast, hold   -0.141 ns                    +0.015 ns
shift, slow, setup    +0.222 ns                    +0.321 ns
shift, fast, hold     -0.141 ns                    +0.015 ns
failing endpoints     81 setup, 67 hold (func)     36 setup, 0 hold (every mode)
slew / capacitance    23 / 39 (func)               17 / 18 (func)
===================== ============================ ============================

::

    Scan inputs within the hold margin: 228
    Scan input delay cells: 236
    Repair estimate, func, slow: setup WNS 0.303 ns, TNS 0.000 ns, hold WNS 0.139 ns, TNS 0.000 ns
    Hold buffers: 1.94% of cell area
    After ECO, func, slow: setup WNS -1.217 ns, TNS -14.958 ns, hold WNS 0.143 ns, TNS 0.000 ns
    ECO cells: 768 added, 84 resized, 56 moved, 425 antenna diodes

Hold is met in every mode and at both corners, with the scan input cells in place. Setup came out 1.5 ns worse than the repair's estimate. The worst path ends at a register of the correction engine's control (``_201392_``) and starts at ``u_core.u_correct.busy``. Two small gates on it drive long rerouted wires::

     4    0.240    1.236    1.204    6.194 v _197597_/Q (sg13g2_sdfrbpq_1)
     3    0.267    3.400    2.618    9.379 ^ _121848_/Y (sg13g2_nor2b_1)
     1    0.200    1.295    1.057   14.356 ^ _122081_/Y (sg13g2_nor2_2)
                                    -1.217   slack (VIOLATED)

``_122081_`` and its only load stand 317 um apart, and its net reads 200 fF, about a millimetre of wire. Both nets lie at the west edge of the east strip, where channel 2 and the trace row meet it (x = 2,200 to 2,430 um, y = 1,000 to 1,480 um), and neither was changed by the repair. The repair estimates only the nets that it changes and keeps the extracted wires of the others, but the stage then destroys every wire and routes from a new global route, so unchanged nets can come back on other detours. The antenna diodes are not the cause here, since neither net carries one. Of the 36 failing endpoints, 22 are the correction engine's control registers (``u_core.u_correct.control``), 12 the hand-over registers ``u_core.result_words`` and 2 multiplier rows. The next step is to keep the global route guides of the unchanged nets in the stage's reroute, so that their extraction still holds.

Sign-off of the repaired database
---------------------------------

``signoff run --only`` ran on the final database with every item but ``bench``, ``coverage``, ``mutants``, ``equiv``, ``rtl`` and the layout decks (8 cores), and ``drc`` and ``lvs`` beside it (6 cores), from a checkout of 7f008d0. ``equiv`` and ``rtl`` were left out because route-4 predates the bond pads in the RTL: on its netlists they would fail on the bond pads as on route-3, while on the placed database of 18baebc they pass. The stage's own figures agree with sign-off's to within 7 ps::

    OPEN  slack        49 of 54 items passed, 1837 s
            fail setup/func/slow_1p08V_125C: -1.2108 ns (at least 0), _197597_/Q to _201392_/D; 36 of 16065 endpoints miss, by 14.81 ns in all
            fail hold/func/fast_1p32V_m40C: -0.001852 ns (at least 0), _198005_/Q to _202005_/SCD; 1 of 15792 endpoints miss, by 0.001852 ns in all
    OPEN  electrical   19 of 28 items passed, 1833 s
            fail slew/func/slow_1p08V_125C: 7 pins over; worst wire33404/A 3.405 ns (at most 2.507), _195205_/GATE 3.401 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 14 pins over; worst place22304/X 366.5 fF (at most 300), _199142_/Q 349.2 fF (at most 300)
    OPEN  clocks       18 of 21 items passed, 2844 s
            fail slew/func/typ_1p20V_25C: 150.3 ps (at most 150), _199980_/CLK; 1 of 7641 pins over
    PASS  gatesim      14 of 14 items passed, 2125 s
    PASS  ir           2 of 2 items passed, 2411 s
    figures: ... cell_area_um2=1.2878e+06 wire_length_um=6.0786e+06 power_mw=50.963 period_ns=9.708 setup_slack_ns=-1.2108 hold_slack_ns=-0.001867
    SIGNOFF PARTIAL hammerhead (not signed off): 17 passed; open: routing, slack, clocks, electrical; not run: bench, coverage, mutants, equiv, rtl, frozen, drc, lvs, rebuilt, levels, goals, faults, record

===================== =============================== ===============================
Item                  route-3, after repair           route-4, after repair
===================== =============================== ===============================
setup, func, slow     -0.562 ns, 16 endpoints         -1.211 ns, 36 endpoints
hold, func, fast      -0.030 ns, 13 endpoints         -0.002 ns, 1 endpoint
hold, shift, fast     -0.054 ns, 27 endpoints         -0.002 ns, 1 endpoint
hold, capture, fast   -0.054 ns, 40 endpoints         -0.002 ns, 1 endpoint
slew pins, slow       7, worst 3.23 ns                7, worst 3.41 ns
capacitance, slow     15, worst 380 fF                14, worst 367 fF
clock slew, typ       238.5 ps on 3 pins              150.3 ps on 1 pin
port skew, shift      clk_group2 0.617 ns             passes
IR, workload          0.41% / 0.38% at 49.2 mW (a)    0.45% / 0.35% at 51.0 mW
===================== =============================== ===============================

(a) Before the repair stage.

The one hold miss is a scan input whose path the reroute changed after the stage had listed the scan inputs. The worst slew pin is on the net of ``_121848_``, on the worst setup path, which also feeds a clock gate enable. Lock, design, size, placement, structure, crossings, antenna, grid, macros, parasitics, corners, power, ir, sdc, constrained, exceptions and gatesim (14 of 14 bench runs on both netlists) passed, and ``routing`` failed only its ``top_layer`` tool row. The items took 47 minutes.

The project's own checks on the final database and netlist, run by their scripts with the paths of this build:

- ``make check-floorplan``: CHECK PASS, 28 passed.
- ``make hold-buffers``: HOLD BUFFERS PASS, 1.94% of cell area (1,527 ``sg13g2_dlygate4sd3_1``, 24,935 um2 of 1,287,776 um2).
- ``make top-layer``: TOP LAYER PASS, 82,177 signal nets on Metal5 or below, and only the 47 ports above it.
- ``make group-offsets``: PASS, steps of 3.76 and 3.78 ns at fast, 8.49 and 8.75 ns at slow.
- ``make scan-sim``: SCAN SHIFT PASS, 6 chains of 1,274 flops at most, 11,702,190 flop states and 1,554 scan_out bits checked.
- ``make four-state``: FOUR STATE PASS.
- ``make shift-ir``: SHIFT IR PASS, VDD 11.46 mV (0.96%), VSS 9.67 mV (0.81%) at 1.25 times the peak window (93.50 mW), estimate.
- ``make func-ir``: FUNC IR PASS, VDD 10.56 mV (0.88%), VSS 8.66 mV (0.72%) at 1.25 times the peak window (61.33 mW), estimate.

DRC
---

Route-3's ``drc`` item, on its database before the repair stage, ended after ``route_3.rst`` was written. Its main deck found 730 markers, all off-grid edges of the pad straps (680 ``topvia2_drw_Offgrid`` and 50 ``topmetal2_drw_Offgrid``, for example at (2,849.84, 1,280.55) um on the east VSS strap), and its front-end and wells decks none. 6e12dc0 fixes the straps.

The Metal2 window at the north-east corner needs 25%. The keep-out takes a third of it with no metal, the macros ET1 and ET3 another sixth at 39% Metal2, and the rows beside and below the keep-out reach only 22% (under cells) to 46% (empty rows) with fill, because every tile keeps its clearance from the routed wires (measured on route-3's filled layout). On route-3's layout the 4.4 um tiles of 6f2aec8 raised the window from 23.46% to 24.63%. A trial with tiles 4.5 um wide at 0.44 um spacing gave 24.94%, but it breaks the 0.6 um fill spacing of the kit's rules file and was not kept.

On route-4 the kit's density deck, run alone on the final GDS (1 core, 36 minutes), still finds both windows short::

    'M2Fil.h' window (2000,2000)-(2800,2800): layer_area_um2 154205.354, ratio_percent 24.095, limit 25.000 (min)
    'M2Fil.h' window (2386,2000)-(3186,2800): layer_area_um2 157612.602, ratio_percent 24.627, limit 25.000 (min)

Every global density is within its limits (Metal2 36.99%). The ``drc`` and ``lvs`` items of sign-off were started on route-4's GDS (6 cores) and had not ended when this record was written.

What was not run
----------------

No whole ``signoff run`` and no ``make signoff``. ``bench``, ``coverage`` and ``mutants`` depend on the RTL alone and ran at 18baebc; ``equiv`` and ``rtl`` were not run on route-4. ``drc`` and ``lvs`` of route-4 had not ended. The hand-off views were not rebuilt from route-4; only ``doc/pinout.rst`` was written again from its final database by ``flow/scripts/pinout.tcl``.

