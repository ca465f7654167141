First full sign-off run
=======================

Run ``route-1`` built the frozen RTL (9b69669) from synthesis to GDS with the flow of 4b1869c, and ``signoff run signoff/hammerhead.toml --record`` then ran every check in every mode and corner on it. It is the first run of the whole flow from make, with the fixes that the pilot called for (``route_pilot.rst``): the ``scan_out`` gate, wires cut at 400 um, fill clear of the seal ring and the reserved pads joined to their bond pads.

Flow
----

============ ======================================================================= ======
Stage        Result (flow's own figures, slow corner unless noted)                   Time
============ ======================================================================= ======
synthesis    core 2,486 um, die 3,186 um, 53.06% utilization as placed               2 min
placement    WNS -0.19 ns, 3,824 buffers on 2,371 wires over 400 um                  11 min
clock tree   latest leaf 5.81 ns, 608 balance buffers, 1,167 hold buffers            12 min
             func setup -0.124 ns, hold -0.018 ns (fast +0.018 ns)
             capture setup -0.034 ns, shift setup -0.441 ns, hold at least +0.031 ns
global route 0 overflow, 7.28 m, WNS -1.89 ns, TNS -252 ns after repair              42 min
detail route 0 violations, 5.92 m, 374 diodes in two antenna rounds                  48 min
final        WNS -2.10 ns, TNS -343.6 ns, 20 slew and 11 capacitance pins            13 min
============ ======================================================================= ======

Two stages needed a second attempt:

- The first global route overflowed by 41 gcells (Metal5 24, Metal3 11) at the mouth of the centre gap in channel 2, where the cells of the ET4 and ET5 read path crowd between the trace and term rows. With Metal3 at 0.3 and Metal5 at 0.05 in place of 0.4 and 0.15 it routed with no overflow.
- The antenna step that the pilot ran after global routing (diodes and jumpers, then repair and incremental routes in a session of its own) first overflowed, because the new session lacked the layer adjustments. With them and with diodes only it ran, but it sent nets on detours: a ``nand3b_1`` drove 337 fF and setup fell from -0.014 to -3.04 ns (TNS -426 ns). The step was dropped and antennas are now repaired after detailed routing, as the flow does by default. The run continued from the global route before that step.

Sign-off
--------

The whole run took 124 minutes on 11 cores. Passed: lock, design, size, structure, bench, antenna, placement, crossings, equiv, coverage, grid, macros, parasitics, corners, power, gatesim, ir, mutants, sdc, rtl, lvs. N/A: frozen, rebuilt. Open: routing (``top_layer`` only, a tool row). Failed::

    FAIL  slack        41 of 54 items passed
            fail setup/func/slow_1p08V_125C: -2.8179 ns (at least 0), _201576_/Q to _196791_/D; 676 of 16065 endpoints miss, by 662.1 ns in all
            fail hold/func/slow_1p08V_125C: -0.4212 ns (at least 0), _202269_/Q to _198147_/D; 53 of 15812 endpoints miss
            fail removal/func/fast_1p32V_m40C: -0.009916 ns (at least 0), u_clock_reset.u_core_reset_sync.u_second/Q to _198530_/RESET_B; 4 of 852 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.46103 ns (at least 0), _202275_/Q to _198153_/D; 212 of 15812 endpoints miss
            fail output_setup/shift/slow_1p08V_125C: -1.2227 ns (at least 0), _202370_/Q to scan_out[5]; 4 of 10 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.34178 ns (at least 0), _196209_/Q to _198011_/SCD; 55 of 13364 endpoints miss
            fail setup/capture/slow_1p08V_125C: -2.8179 ns (at least 0), _201576_/Q to _196791_/D; 676 of 15449 endpoints miss
    FAIL  electrical   13 of 28 items passed
            fail slew/func/slow_1p08V_125C: 14 pins over; worst wire36789/A 3.933 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 18 pins over; worst place27491/X 591.1 fF (at most 300)
    FAIL  clocks       17 of 21 items passed
            fail slew/func/typ_1p20V_25C: 212.71 ps (at most 150), _199762_/CLK; 12 of 7641 pins over
            fail port_skew/shift/slow_1p08V_125C/clk_group1: 0.62614 ns (at most 0.6), _202679_/CLK at 15.71, mean 16.34
    FAIL  constrained  25 of 26 items passed
            fail views: 1 cells or macros on signal nets have no Liberty view: bondpad_70x70
    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 30 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:73, set_false_path at constraints/func.sdc:74
    FAIL  drc          3 of 8 items passed
            fail rule/Slt.c.TM1: 3, rule/Slt.c.TM2: 9, rule/TM2.b: 1, rule/TV2.a: 40, rule/TV2.b: 88
            note: not counted: 850 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    SIGNOFF FAIL hammerhead (not signed off): 22 passed; failed: drc, slack, clocks, electrical, constrained, exceptions; open: routing

Func IR at the workload's power: VDD 0.47% (5.59 mV), VSS 0.45% (5.40 mV), against 1.6%. The pilot's four LVS shorts are gone, and so are its front-end fill errors and the Metal2, Metal3 and top-metal fill errors.

=========== ======== ======== ========= ========= ======== ===== ========
Run         WNS (ns) TNS (ns) Hold (ns) Slew pins Cap pins DRC   LVS
=========== ======== ======== ========= ========= ======== ===== ========
route-pilot -3.98    -685.6   -0.56     169       166      4,044 4 shorts
route-1     -2.82    -662.1   -0.46     14        18       141   pass
=========== ======== ======== ========= ========= ======== ===== ========

Causes
------

- **Setup.** The worst path (-2.82 ns) runs through ``wire36331``, a ``buf_4`` that placement inserted to cut a long wire, now driving 888 fF. Metal5, the only layer allowed over the SRAMs, runs east-west, so every north-south route between the south region, the channels and the east strip must pass the 100 um centre gap or a side strip. The detours there exceed what placement and the global route estimated. Most of the 676 failing endpoints lie behind these crossings.
- **Clock tree.** Group offsets in shift are 5.22 and 3.89 ns at fast, above the 3 ns that R9 asks. But the last delay cell of each line drives 320 fF (2.0 ns slew) to a group mux up to 1,100 um away, and some balance buffers (``buf_4``) drive over 400 fF. The tree's insertion delay is 5.8 ns, so 5% OCV alone costs about 0.4 ns on paths between groups.
- **Hold** in func (-0.42 ns slow, -0.46 ns fast, 212 endpoints at fast) and in shift at scan inputs (-0.34 ns fast) come from the extracted clock arrivals, which the flow never saw after detailed routing.
- **scan_out[5] in shift** (-1.22 ns) leaves group 2, the latest group, and crosses the core to the north pad through the new ``and2``.
- **Slew and capacitance** (14 to 19 pins) are the same long wires.
- **constrained:views and exceptions:paths** follow from this run's own fixes. The reserved pads' new nets hold the bond pad, which has no Liberty view in the kit, and ``test_mode`` now holds ``scan_out`` low in ``func``, so its two exceptions match nothing. A pin-only view of the bond pad (``signoff/lib/bondpad_70x70.lib``) and the removal of those exceptions landed after this run.
- **DRC.** All 141 markers are in the grid around the pad straps: TopVia2 arrays laid a second time where a strap crosses a stripe of its own net (TV2.a, TV2.b), one TopMetal2 notch beside a strap, and straps 50 to 65 um wide without slits. Commit 20d09d4 cuts the straps around same-net stripes, splits them into slotted fingers of at most 25 um and overlaps each bond pad with its pad pin strip (for the 850 Pad.fR markers that signoff leaves uncounted). It was checked on the pad ring with the grid rebuilt, not yet in a routed run.

A scripted repair on the routed database, with parasitics extracted and scaled to the sign-off corners, was tried on the pilot and on this run. On the pilot it took setup from -3.93 to -0.575 ns and hold from -0.285 ns to +0.041 ns, with no router or antenna violation, in 49 minutes. On this run its repair estimate reached -0.147 ns, but legalization with the unchanged cells locked could not place one new buffer (DPL-0036). The script is not yet part of the flow.

Own checks on this run
----------------------

========================== ============================================================ ========================
Check                      Result                                                       Command
========================== ============================================================ ========================
floorplan and scan targets CHECK PASS, 28 items, 53.06%, chains 1,273 and 1,274         ``make check-floorplan``
scan shift, final netlist  SCAN SHIFT PASS, 11,702,190 flop states, 1,554 scan_out bits ``make scan-sim``
four-state reset           FOUR STATE PASS, 2,768 cycles                                ``make four-state``
hold buffers               HOLD BUFFERS PASS, 3.38% of cell area (2,671 buffers)        ``make hold-buffers``
top layer                  TOP LAYER PASS, 80,709 signal nets on Metal5 or below        ``make top-layer``
group offsets (R9)         fast 5.22 and 3.89 ns, slow 11.54 and 9.16 ns                ``make group-offsets``
shift IR, 1.25 x peak      SHIFT IR PASS, VDD 1.13%, VSS 0.90% (peak 95.2 mW)           ``make shift-ir``
========================== ============================================================ ========================

The group offsets use the flow's nominal extraction (``6_final.spef``). Group 2's edge reaches its flops 25.9 ns after the ``clk`` edge at slow, so its falling edge leaves the group mux about 32 ns after the rise, which keeps about 3 ns from a ``scan_en`` change 25 ns after the last falling ``clk`` edge.

Each own check was also seen to fail on bad inputs. On the pilot database: the shift IR with 33 VDD TopMetal2 stripes removed (2.94%), a garbled activity dump and a missing SPEF; the hold-buffer count with other cells renamed as hold buffers (10.00%), with none named so, and with a missing database. On this run's database: the top-layer check with a TopMetal2 segment or special wire added to a signal net, a port moved off its bond pad and a missing database (``tests/check_top_layer_bad.sh``, BAD INPUTS PASS), and the group offsets with a 20 ns limit, constraints without group clocks, missing parasitics and no limit (``tests/group_offsets_bad.sh``, BAD INPUTS PASS on the pilot). ``make handoff`` built the GDS, netlist, SPEF, mode SDCs, chain definitions, abstract LEF and three timing views from this run in 2 minutes.

Later checks on this database
-----------------------------

Route-1's database was used again after the run, with the constraints and sign-off configuration of c31a839:

- ``signoff run --only constrained,exceptions -D results=<route-1>``: every item passes, including ``constrained:views`` (the bond pad's pin-only Liberty view) and ``exceptions:paths`` (the two ``scan_out`` exceptions removed), so both pending rows were dropped. The run still reads FAIL only because those rows named items that no longer fail::

    fail pending/paths: nothing fails under the pending row hammerhead:exceptions:paths: remove the row
    fail pending/views: nothing fails under the pending row hammerhead:constrained:views: remove the row

- ``signoff run --only routing``: ``top_layer`` still counts the 47 signal ports on their TopMetal2 bond pads, so its tool row stays (5 of 6 items pass, wire length 5.92 m).
- ``make handoff`` and its read-back (``handoff_route1.rst``), and ``make func-ir`` and ``make shift-ir`` (``ir_route1.rst``).
