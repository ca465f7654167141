First placement with scan flops
===============================

The full design was taken through detailed placement with the constraints of normal operation (``constraints/func.sdc``) as the flow SDC, so the placed design is timed with ideal clocks, 5% early and late derates, 0.3 ns setup uncertainty and the port budgets. Every flop is a scan flop from the floorplan on (``sg13g2_sdfrbpq_1``), with SCE on the core side of the scan_en pad and SCD tied until the chains are stitched. The 121 clock gates come from synthesis. All figures are at the slow corner (1.08 V, 125 C) with the kit's SRAM views.

The runs used the working tree after 26f7d17 and ``make synth floorplan place`` at ``FLOW_THREADS=8`` on eight pinned cores. Run ``place-scan-1`` is the inherited flow with only the SDC and the scan flops added. Run ``place-scan-2`` adds the synthesis fix and ``place-scan-3`` the placement repair as well. Four comparison runs at four threads changed one synthesis setting each. The final run took 67 s for synthesis, 47 s for the floorplan and 745 s for placement, of which 498 s were global placement and about 80 s the placed-design checks.

Results
-------

The tool's own lines for ``place-scan-3``::

    detailed place report_tns
    tns max 0.00
    detailed place report_wns
    wns max 0.00
    detailed place report_worst_slack
    worst slack max 0.02
    Design area 3263527 um^2 53% utilization.
    [INFO GPL-0041] Total routing overflow: 2052.3322
    [INFO GPL-0042] Number of overflowed tiles: 47276 (24.20%)
    [INFO GPL-1005] Routability final weighted congestion: 1.1550

========================================== ========= ========== =========== =========== ===========
Run                                        WNS (ns)  TNS (ns)   Failing     Logic cells Cell area
                                                                endpoints               (mm2)
========================================== ========= ========== =========== =========== ===========
inherited database, func SDC, no scan      -0.91     -5.96      n/a         54,335      0.976
``place-scan-1``                           -1.55     -153.31    351         54,238      0.976
``-booth`` only                            -1.26     -96.78     n/a         50,319      0.944
``-noabc`` only                            -0.80     -16.74     n/a         55,574      0.991
``-noabc -booth``, ABC speed script        -2.16     -140.85    n/a         52,062      1.006
``place-scan-2`` (``-noabc -booth``)       -0.97     -7.70      24          51,386      0.950
``place-scan-3`` (and setup repair)        0.00      0.00       0           51,386      0.950
========================================== ========= ========== =========== =========== ===========

Cell area counts every flop as ``sg13g2_sdfrbp_1`` and leaves out ABC's buffers and the ties, as the core side does. The placed standard-cell area of ``place-scan-3`` is 1.07 mm2 with ties, buffers and repair cells. The limit for this stage is a WNS of -0.49 ns (5% of 9.708 ns).

Diagnosis
---------

In ``place-scan-1`` all 351 failing endpoints were on ``clk``. About 300 lay in ``hh_correct`` (the complex multiplier's first and last stage, the first stage of the block floating point adder, the trace words) and the rest in ``hh_settle`` and ``hh_measure``. The worst path runs from ``u_multiplier.pair_q[4]`` to ``product_q[55]``, which is only the 57-bit Kogge-Stone sum of the multiplier's third stage, yet it passes 51 cells, 20 of them ``nand2``::

    Startpoint: _211111_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: _211276_ (rising edge-triggered flip-flop clocked by clk)
       0.34    0.34 ^ _211111_/Q (sg13g2_sdfrbpq_1)
       0.15   10.61 ^ _186300_/Y (sg13g2_xnor2_1)
               9.06   data required time
              -1.55   slack (VIOLATED)

Synthesis had rebuilt the prefix adders as ripple logic, in two ways:

* The generic ABC pass inside ``synth`` maps the hand-written prefix tree to the fewest gates. Alone, the 57-bit adder then estimates at 5.7 ns in ABC, against 2.1 ns with ``synth -noabc``.
* The liberty mapping recovers area on every path up to the longest one in the unbuffered netlist. That path is 11.3 ns in ABC, from ``u_correct.control[6]`` through a ``nor2_1`` with 63 loads, so every other path may become as slow. A delay target does not help, because it lies below that bound (``map -D`` at 6,000 and 8,000 ps gave the same netlist).

``-noabc`` removed most of the loss. ``-booth`` alone gave 7% fewer logic cells and a better TNS, and with ``-noabc`` 4% less area than ``-noabc`` alone, so both are kept. ABC's speed script was worse on both counts.

The paths left in ``place-scan-2`` were wire-bound. A ``nor2_1`` drove an 800 um net in 1.54 ns and ``inv_1`` and ``buf_1`` cells drove 400 to 900 um, because ``repair_design`` acts only beyond the Liberty limits (2.5 ns slew) and the stock flow repairs no setup before the clock tree. A setup repair after ``repair_design`` fixed all 33 endpoints in 8 s with 12 buffers and 21 upsized cells.

The scan flop's mux costs about 0.18 ns a path. At 0.2 ns input slew the D setup of ``sg13g2_sdfrbpq_1`` is 0.409 ns against 0.270 ns for ``sg13g2_dfrbpq_1``, and clock to Q is 0.292 ns against 0.249 ns. The placed reports show the scan flop's setup (0.33 to 0.41 ns) at every endpoint.

The worst path of ``place-scan-3`` runs from ``u_correct.control[26]`` through the one-hot operand select and the Booth recoders into ``u_multiplier.rows_qi[81]`` with 0.02 ns to spare, and the select bit takes 0.81 ns to pass its three buffers. Setup is expected to read about 0.6 ns worse at global route, so if this path fails there, each multiplier array in ``hh_correct`` should get its own copy of the select registers, kept apart in synthesis, which leaves the cycle timing unchanged.

Changes
-------

* ``flow/scripts/synth.tcl`` runs ``synth -flatten -noabc -booth``.
* ``flow/scripts/place_repair.tcl`` repairs setup after ``repair_design`` at placement.
* ``flow/scripts/scan_replace.tcl`` swaps every flop for its scan twin at the floorplan, before the grid.
* The delay line cells (dont_touch) and the placement's buffers had no supply connection, 13,118 open pins in the inherited database. ``flow/scripts/pdn.tcl`` and ``flow/scripts/place_supplies.tcl`` connect them.
* The flow reads ``constraints/func.sdc`` strictly, and ``make place`` ends with ``flow/scripts/check_placed.tcl``, which fails on an unconstrained endpoint, an SDC query that matches nothing, an illegal macro or placement, and an open supply.

Not checked
-----------

* Hold is not repaired before the clock tree. With ideal clocks it reads -0.63 ns, and all 158 failing endpoints are SRAM data inputs (0.93 ns hold at slow).
* The shift and capture modes and the fast corner's setup were not timed. The chains are not stitched.
* Global routing was not run. The placer's estimate of 24% overflowed tiles is high, and the picture (``placement.png``) shows cells packed into channel 1, the west strip and the south region while the east strip below the keep-out stays nearly empty. Region densities are still to be recorded.
* ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock, constrained, sdc and exceptions passing. The testbench was not rerun, since no RTL changed.

Stitched chains
---------------

Run ``place-stitch`` repeats placement from the same synthesis and floorplan with the scan stitching of ``flow/scripts/scan_stitch.tcl`` after global placement (commit 0febdee). The groups came out at 2,547 flops each (33.3%) and the six chains at 1,273 or 1,274 flops, with the 28 ADC capture flops at the head of chain 1 and the SPI output flop at the head of chain 5. Once stitched, the scan outputs were unconstrained in ``func``, which the placed-design check reported (``FAIL unconstrained endpoints: 6 unconstrained``); ``constraints/func.sdc`` now bounds them like the other level outputs (481870f). After that the placed-design checks, ``scripts/check_floorplan.py`` with the chain definitions (``CHECK PASS``, utilization 53.04%) and ``signoff run --early`` (``SIGNOFF PARTIAL``, lock, constrained, sdc and exceptions passing) all pass. Timing is unchanged: ``wns max 0.00``, ``tns max 0.00``, ``worst slack max 0.03``.

The scan shift simulation (``tests/scan/scan_shift.sh``) ran on the netlist written from that placed database, with fill, corner, pad filler and bond-pad cells left out, and the chain definitions it wrote::

    SCAN SHIFT PASS: 6 chains of 1274 flops at most, 11702190 flop states and 1554 scan_out bits checked

It has not yet run on a final netlist, since there is no routed database.
