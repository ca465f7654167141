Trial diodes-8: a diode beside each SRAM input
==============================================

The stricter antenna deck of the flow notes read 226.9 against 200 on one input of TR1 in route-8's GDS (``runs/checks_route8.rst``). OpenROAD's ``check_antennas`` read 163 on the same net, because the SRAM's LEF gives each input its gate area but not the macro's own Metal2, which carries 47 of the ratio. The flow notes give the cure for blocks without antenna data: a diode beside each input before global routing.

d3827b8 adds the step at the end of the tree stage (``post_cts.tcl``), after the tree's timing repair and before its last legalization. Every SRAM input that a cell drives gets an ``sg13g2_antennanp`` in the first row beyond the macro's halo at the pin's x. Tied inputs (BIST and delay pins) and the clock pins are left out.

Run
---

We ran the tree stage and everything after it on a copy of route-8's build folder, so synthesis, floorplan and placement are route-8's, in a clean checkout of d3827b8 with 8 threads::

    make grt FLOW_THREADS=8 -o <results>/3_place.odb
    make gds FLOW_THREADS=8 -o <results>/3_place.odb

The tree and global route took 11.5 minutes, and detailed route, repair stage, touch-up, final report, seal ring and fill 89 minutes. ``signoff run --only slack,clocks,electrical,antenna,routing,lvs,parasitics,corners,placement,power,ir`` on the result took 24 minutes in its own output folder. The flow notes' stricter antenna deck ran on the GDS in 18 minutes.

The step placed 660 diodes. 659 of them are 43.6 to 100 um from their pin (median 48.0 um), which is the halo's width. The global route's timing repair buffered one net after the step, so one diode now sits on the driver's side of a buffer.

Results
-------

========================================= ================= =================
Figure                                    route-8           diodes-8
========================================= ================= =================
Global route overflow                     0                 0
Global route wire length                  7,481,988 um      7,478,006 um
Setup after global route repair, slow     -0.087 ns         +0.036 ns
Func setup before the repair stage        -0.850 ns         -0.770 ns
Func setup after the repair stage         -0.174 ns         +0.010 ns
Func setup after the touch-up             -0.018 ns         +0.022 ns
Setup, ``signoff`` slack, slow            +0.015 ns         +0.039 ns
Hold, ``signoff`` slack, fast             +0.075 ns         +0.072 ns
``clk_group0`` shift port skew, slow      0.595 ns          0.617 ns (fail)
Cells (core, fillers and taps aside)      81,767            82,422
Cell area                                 1,285,876 um2     1,288,975 um2
Antenna diodes                            402               1,102
Hold buffers                              1,266             1,195
Power and drop, ``signoff`` ir            51.08 mW, 0.44%   51.03 mW, 0.44%
Stricter antenna deck, worst ratio        226.9 (TR1)       203.2 (std cell)
========================================= ================= =================

The flow figures are the flow's own timing on its extraction. The two route-8 lines after the repair stage and touch-up come from its logs.

``signoff``'s lines::

    pass setup/func/slow_1p08V_125C: 0.039086 ns (at least 0), _201412_/Q to _196747_/D
    pass hold/shift/fast_1p32V_m40C: 0.071851 ns (at least 0), _198433_/Q to u_core.u_spi.u_answer_sync.gen_bit[0].u_first/D
    fail port_skew/shift/slow_1p08V_125C/clk_group0: 0.61651 ns (at most 0.6), _199974_/CLK at 5.267, mean 4.651; 1 of 8 port registers over
    SIGNOFF FAIL hammerhead (not signed off): 9 passed; failed: clocks; open: routing; not run: ...

Slack, electrical (28 of 28), antenna, parasitics, corners, placement, power, ir and lvs (26 of 26) passed. Route-8 had the same register 0.595 ns off its group's mean (5.375 against 4.780 ns). In the trial the group's mean came 0.13 ns earlier and ``_199974_`` only 0.11 ns, so the 5 ps of margin became a miss of 17 ps.

The stricter deck no longer flags an SRAM gate. It leaves four standard-cell nets between 200.1 and 203.2, all under the 220 that the flow notes accept, and the worst of them (``hold37897``'s input, 203.2) is the same net as in route-8.

Decision
--------

The step cures the antenna class it was written for and costs no timing, but the next ``make signoff`` with it would fail ``clocks``. ee4b904 keeps it behind ``SRAM_DIODES``, off by default, so that ``make signoff`` stays as in release 1.0. ``_199974_`` is a falling-edge scan flop (``sg13g2_sdfrbpq_1``) at (1,349, 593) um, unmoved by the trial, clocked alone through the inverter ``_141485__36430``. The touch-up already moves the SPI tree's inverters up their branch for this kind of skew, and this inverter needs the same, or the register a leaf of its own. The step goes on once that skew has margin.

The touch-up's ADC test mux feed of cf2087f took the skew to 0.585 ns on this database, and ae484a9 turned the step on by default (``runs/feed_trial.rst``).

Not run on the trial: ``drc``, the kit's ``antenna.drc``, ``bench``, ``gatesim``, ``equiv``, ``rtl`` and the project's own checks. The trial is not a release.
