Route-3: a wider east strip for the correction engine
=====================================================

Route-2 stalled in detailed routing at 147 violations, mostly Metal2 shorts and spacing in the east strip, where the correction engine sat at a placed density of 0.64 (``route_2.rst``). Run ``route-3`` gives the engine more room and takes the result through detailed routing and the repair stage on the routed database. It starts from a clean build folder at the frozen RTL (9b69669), on the flow of cb0e0aa, at 8 threads.

Placement trials
----------------

Three ways to lower the engine's density were tried at placement. Each ran from the same synthesis and floorplan.

- **Region in three boxes.** The region took the east strip plus the east half of channel 1, 0.98 mm2 in all, for a density of 0.47. Global placement reported the region's area as 2.40 mm2, its bounding box, and spread the engine's flops over x = 1,400 to 2,800 um and y = 400 to 2,400 um, over rows 2 and 3 and into channel 2. Setup repair at placement started from -9.31 ns (841 endpoints, all in the engine) and the trial was stopped. A region for global placement must be one rectangle.
- **Cell padding.** One site of padding on each side of every cell (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` at 1), with the floorplan below. Setup met at placement, but the wire length grew from 3.81 to 4.01 m and detailed placement stopped on the fixed clock cluster, whose cells abut and so break the padding (DPL-0033).
- **East macros moved west.** The east macros end 130 um short of the keep-out (``flow/scripts/floorplan.tcl``), so the east strip is 627 um wide and the west strip, which holds almost nothing, 89 um. The region is one rectangle of 588 x 1,753 um at a density of 0.44. This is the floorplan of route-3.

Region densities at placement (``make region-density``)::

    region          cells  flops   cells um2    rows um2 density
    west strip         50      0         693      156519    0.00
    south region    22927   2731      368751      900983    0.41
    channel 2        7630   1136      134501      310835    0.43
    channel 1        2527    253       39581      397761    0.10
    centre gap       1611    156       25204      164464    0.15
    east strip      37854   3365      537846     1137964    0.47

Setup met at placement (RSZ-0098), with 3.81 m of wire after global placement and 4.21 m after legalization.

Clock tree and global route
---------------------------

The tree and its balance ended with the latest leaf at 5.05 ns in capture mode (367 balance buffers), against 4.45 ns in trial 3. In func at slow, with placement parasitics, the register clock pins see 2.56 ns at the earliest and 4.81 ns at the median. After the tree, func setup repair left +0.024 ns, and hold repair added 871 buffers in func, 72 in capture and 1 in shift.

Global routing ended with no overflow and 6.54 m of wire (route-2: 7.06 m). Setup repair on the global routes took func at slow from -0.721 ns (26 endpoints) to -0.093 ns (1 endpoint, TNS -0.094 ns)::

    [INFO GRT-0018] Total wirelength: 6542740 um
    final |       0 |       6 |        9 |      0 |     6 |    +0.0% |   -0.093 |       -0.1 |       -0.1 |      1 | _201052_/D
    worst slack max -0.093

That meets the gate for detailed routing (no overflow, func setup no worse than -0.3 ns).

The tree step hung ET1's clock pin on a buffer 1,952 um away (weighted distance), because no driver in its channel had the full lead of 0.4 ns over the capture row. ``flow/scripts/post_cts.tcl`` now takes a driver in the pin's channel with a smaller lead before one outside it. Judged from the same placement as run ``route-3-c2``, at global route: ET1 on a driver 531 um away with a lead of 0.09 ns, setup -0.068 ns (1 endpoint) after repair, from -0.696 ns (20 endpoints) before, and 6.52 m of wire.

Detailed route
--------------

========== ============== =========================
Iteration  Violations     route-2
========== ============== =========================
0          24,366         28,686
1          8,046          11,442
2          7,067          11,483
3          126            1,557
4          0              651
========== ============== =========================

Detailed routing reached zero violations in its fifth iteration, about 55 minutes after it started, with 5.23 m of wire (Metal2 1.52 m, Metal3 1.86 m, Metal4 1.15 m, Metal5 0.70 m) and 498,403 vias. The flow's antenna repair then found 314 nets over the limit, and 7 after the first round, each round followed by another detailed route (8,778 violations down to 0 in five iterations on the first round).

Sign-off of the routed database before repair
---------------------------------------------

The repair stage on the routed database (``make eco``) takes over an hour on this design, because it routes every net again. So that a sign-off figure exists for this floorplan in the time at hand, the routed database (``5_2_route.odb``) was also taken, in a folder of its own, through the flow's stock fill step, the final stage and the GDS, and ``signoff run --only`` was run on it with every check but ``drc`` (5 cores), with ``drc`` beside it (2 cores). These figures therefore lack the routed-database repair, which is where hold is meant to be fixed. They come from the flow of cb0e0aa.

==================== ========================================= =========================================
Item                 route-1 (whole run)                       route-3 before repair
==================== ========================================= =========================================
setup, func, slow    -2.82 ns, 676 endpoints, TNS -662 ns       -2.10 ns, 50 endpoints, TNS -47.5 ns
setup, shift         scan_out[5] -1.22 ns                      met
hold, func           -0.42 ns slow, -0.46 ns fast (212)         -0.48 ns slow (56), -0.18 ns fast (81)
hold, shift, fast    -0.34 ns at the scan inputs               -0.15 ns (83 endpoints, SCD pins)
hold, capture, fast  n/a                                       -0.15 ns (101 endpoints)
slew, func, slow     14 to 19 pins, worst 3.93 ns              18 pins, worst 3.22 ns (limit 2.507 ns)
capacitance, slow    worst 591 fF                              36 pins, worst 427 fF (limit 300 fF)
clock slew, typ      212.7 ps on 12 pins                       263.5 ps on 3 pins (limit 150 ps)
port skew, shift     clk_group1 0.626 ns                       clk_group2 0.632 ns (limit 0.6 ns)
IR, workload         0.47% / 0.45% at 53.7 mW                  0.41% / 0.38% at 49.2 mW (limit 1.6%)
==================== ========================================= =========================================

Passed: lock, design, size, placement, structure, antenna, grid, crossings, macros, parasitics, corners, power, constrained, sdc, ir, gatesim (14 of 14 bench runs on both netlists) and lvs. ``goals`` passed its die-area goal (10,151,000 um2) and stopped on the three bench figures, because ``bench`` was not in the list of that run (``make verify`` measures them). The run took 70 minutes and ended::

    figures: synth_cells=1.0612e+05 die_area_um2=1.0151e+07 core_area_um2=6.1725e+06 cell_area_um2=1.2277e+06 wire_length_um=5.2263e+06 power_mw=49.408 period_ns=9.708 setup_slack_ns=-2.1042 hold_slack_ns=-0.48317
    SIGNOFF FAIL hammerhead (not signed off): 18 passed; failed: equiv, rtl, goals; open: routing, slack, clocks, electrical; not run: bench, coverage, mutants, frozen, drc, rebuilt, levels, faults, record ``routing`` keeps only its ``top_layer`` tool row (tried again: it still counts the 47 signal ports on their TopMetal2 bond pads). ``constrained`` passes with the bond pad's Liberty view of 897b5d3, and the same view now fails ``equiv``::

    FAIL  equiv        5 of 6 items passed, 340 s
            fail macros: only in the final netlist: IO_BOND_u_pad_adc_clk.u_cell (bondpad_70x70), ... and 66 more

``rtl`` fails on the same item, with 216 of 26,060 compare points resting on random cycles (the correction engine's operand sources), as before. The bond pads are placed by the floorplan script, so they are in the final netlist and not in the synthesized one or the RTL, and with a Liberty view the check takes them for macros. No point of the proof is left undecided (``points.txt`` is empty). The fix is to instantiate the bond pad in the pad wrappers of the RTL, so that synthesis keeps it and the floorplan script only places it.

The worst setup path starts at the settling controller's state register, placed in channel 2 by the SPI and register flops, and ends at its dwell counter in the south region, across row 4::

     1    0.252    2.376    2.354    9.654 v _121046_/Y (sg13g2_nand2_1)
     1    0.257    1.620    1.280   14.801 ^ place23737/X (sg13g2_buf_1)
                                    15.672   data arrival time
                                    -2.082   slack (VIOLATED)

Each crossing of row 4 goes round the trace macros through the centre gap, and the drivers were sized for placement estimates. Of the 50 failing endpoints, 41 are registers of ``u_settle`` (set, block, wait and delay counters), and three clock gate enables, ``sweep_step``, the two settling compare flags and the dwell abort flag of ``u_measure`` come with them. Two multiplier registers of the correction engine miss as well. The settling controller needs to be kept in one region (the south region, beside the lanes whose block sums it reads), or its crossings registered.

Repair on the routed database
-----------------------------

``make route`` then ran the repair stage (``flow/scripts/route_eco.tcl``) of cb0e0aa on the routed database, at 8 threads. It extracts the routed wires, scales them to the corners (1.11 and 0.89), times each mode in a session of its own, repairs slew, capacitance, setup (0.3 ns margin) and hold in func on placement estimates of the changed nets, legalizes with the unchanged cells locked, and routes every net again from a new global route. It took 1 hour 50 minutes, about an hour of it in the detailed route (24,440 violations to 0 in eight iterations) and about 25 minutes in two rounds of antenna repair with their detailed routes (118 nets, then 2). The incremental global route of the earlier script, which had left one new net without guides on route-1, is gone, and no net was left without wires.

===================== ============================ ============================
Mode, corner          before (routed, extracted)   after (rerouted, extracted)
===================== ============================ ============================
func, slow, setup     -2.082 ns, TNS -46.8 ns      -0.530 ns, TNS -2.6 ns
func, slow, hold      -0.502 ns                    +0.016 ns
func, fast, hold      -0.161 ns                    -0.009 ns (TNS -0.033 ns)
capture, slow, setup  -2.082 ns                    -0.530 ns
capture, fast, hold   -0.127 ns                    -0.054 ns
shift, slow, setup    +0.075 ns                    +0.040 ns
shift, fast, hold     -0.127 ns                    -0.054 ns
failing endpoints     50 setup, 99 hold (func)     16 setup, 8 hold (func), 37 hold (capture), 29 hold (shift)
slew / capacitance    26 / 39 (func)               17 / 19 (func)
===================== ============================ ============================

::

    Repair estimate, func, slow: setup WNS 0.318 ns, TNS 0.000 ns, hold WNS 0.061 ns, TNS 0.000 ns
    Hold buffers: 1.44% of cell area
    After ECO, func, slow: setup WNS -0.530 ns, TNS -2.617 ns, hold WNS 0.016 ns, TNS 0.000 ns
    ECO cells: 158 added, 52 resized, 38 moved, 139 antenna diodes

The repair estimate of +0.318 ns came out at -0.530 ns once routed: the new drivers on the settling controller's crossings of row 4 still drive wires that go round the trace macros, and their placement estimates miss that detour even with the 0.3 ns margin. The hold repair works in func only, so capture and shift keep 37 and 29 endpoints up to 0.054 ns short at fast. The stage's own figures use the factors 1.11 and 0.89, where sign-off scales the nominal extraction by 1.12 and 0.88 (its ``corners`` note), so they read slightly better than sign-off would.

Sign-off of the repaired database
---------------------------------

The repaired database went on through the final stage and the GDS (``make gds``), and ``signoff run --only slack,clocks,electrical,parasitics,corners,placement,antenna`` was run on it (10 cores, 30 minutes to the timing items). Placement, antenna, parasitics and corners passed::

    OPEN  slack        44 of 54 items passed, 1828 s
            fail setup/func/slow_1p08V_125C: -0.56244 ns (at least 0), _201331_/Q to _201366_/D; 16 of 16065 endpoints miss, by 2.795 ns in all
            fail hold/func/fast_1p32V_m40C: -0.029578 ns (at least 0), _198480_/Q to _198578_/D; 13 of 15801 endpoints miss, by 0.2633 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.053628 ns (at least 0), u_core.u_fifo2.u_read_pointer_sync.gen_bit[3].u_second/Q to u_core.u_fifo2.u_write_pointer_sync.gen_bit[2].u_second/SCD; 27 of 13687 endpoints miss
            fail hold/capture/fast_1p32V_m40C: -0.053622 ns (at least 0), ...; 40 of 15334 endpoints miss, by 0.8576 ns in all
    OPEN  electrical   16 of 28 items passed, 1824 s
            fail slew/func/slow_1p08V_125C: 7 pins over; worst ANTENNA_39/A 3.226 ns (at most 2.507), _195200_/GATE 3.226 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 15 pins over; worst _196881_/Q 379.5 fF (at most 300), place24930/X 378.4 fF (at most 300)

===================== =============================== ===============================
Item                  before the repair stage         after the repair stage
===================== =============================== ===============================
setup, func, slow     -2.104 ns, 50 endpoints         -0.562 ns, 16 endpoints, TNS -2.80 ns
hold, func, slow      -0.483 ns, 56 endpoints         met
hold, func, fast      -0.181 ns, 81 endpoints         -0.030 ns, 13 endpoints
hold, shift, fast     -0.152 ns, 83 endpoints         -0.054 ns, 27 endpoints
hold, capture, fast   -0.152 ns, 101 endpoints        -0.054 ns, 40 endpoints
slew pins, slow       18, worst 3.22 ns               7, worst 3.23 ns
capacitance, slow     36, worst 427 fF                15, worst 380 fF
===================== =============================== ===============================

Sign-off agrees with the stage's own figures to within 0.04 ns. The worst setup path is still the settling controller's crossing of row 4 (``_201331_``, its state register, to ``_201366_``). The worst slew is on one long net that carries a clock gate enable (``_195200_/GATE``) and an antenna diode that the reroute added. The worst hold misses in shift and capture are scan inputs (SCD), and the stage repairs hold in func only. In func 13 paths miss hold at fast by up to 30 ps.

The project's own checks on the repaired database (``6_final.odb`` and its SPEF):

- ``make hold-buffers``: HOLD BUFFERS PASS, 1.44% of cell area (1,082 ``sg13g2_dlygate4sd3_1``, 17,669 um2 of 1,231,085 um2).
- ``make top-layer``: TOP LAYER PASS, 77,973 signal nets wired on Metal5 or below, and only the 47 ports above it, each on its bond pad.
- ``make group-offsets``: PASS, steps of 3.90 and 3.66 ns at fast (at least 3.0 ns), 8.76 and 8.59 ns at slow.

DRC
---

The ``drc`` item on the database before the repair stage (2 cores) had not ended when this record was written. Its density deck had ended with two markers and its wells deck with none::

    'M2Fil.h' Local Density Window Violation  (2000,2000;2800,2800)
    'M2Fil.h' Local Density Window Violation  (2386,2000;3186,2800)

M2Fil.h asks for at least 25% Metal2 in every 800 x 800 um window. Both windows hold the keep-out, which takes no Metal1 to Metal5, and the east pad ring, and the first also the 130 um strip between ET1 and the keep-out that this floorplan opened. Route-1, whose ET1 abutted the keep-out, had no such marker. The fill script needs to fill Metal2 more densely in that corner outside the keep-out.

What was not run
----------------

``clocks`` on the repaired database ended with clock slew 238.5 ps at typ on 3 of 7,641 clock pins (``_198563_/CLK`` the worst, limit 150 ps) and a ``clk_group2`` port skew of 0.617 ns in shift (limit 0.6 ns), against 263.5 ps and 0.632 ns before the repair stage.

No whole ``signoff run`` was made on route-3. On the repaired database only the items above ran, and ``drc`` ran on the database before the repair stage only. The scan shift simulation, the IR checks of the project and the hand-off views were not built from route-3. The tree step of 611dd66 and the extraction factors of 740fc7c came after route-3 and are not in its database.
