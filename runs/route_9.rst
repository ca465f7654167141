Route-9: three RTL repairs laid out, the scan_en network timed
==============================================================

Run ``route-9`` is ``make gds FLOW_THREADS=10`` on a clean checkout of 5683a85 with an empty build folder, followed in the same checkout and build folder by ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=12`` after a pull to c56f52f. The commits between the two change only the bench, the documents, the Makefile and ``make scan-enable`` (its SDC, script and bad-input test), none of them a stage input, so ``make signoff`` found the GDS up to date and ran ``signoff run`` and the own checks on it. The GDS took 2 hours 22 minutes, the ``signoff`` run 1 hour 30 minutes (``drc`` 5,223 s of it) and the own checks did not finish (below).

It is the first whole run of the flow of release 1.1's power work (gated registers, the rebuilt clock tree, the core transition limit and the SRAM input diodes), and it carries three RTL repairs:

* ``adc_reset_point`` is raised only for a direction that was past its ``sweep_step`` rise when the ADC reset began. COMMAND 0x9 on an idle chip raised it before whenever step 3 came while the reset still ran.
* STATUS point and direction change when step 1 of an exchange begins (a new ``current_dir`` register), not at step 2 from the ``sweep_dir`` pin.
* A new flop ``frame_refused`` on ``spi_sclk``, cleared while ``spi_cs_n`` is high, holds the SPI frame logic in reset for the rest of a frame whose first rising edge found it in reset. Before, ``port_ready`` could rise up to two ``clk`` cycles after a fall of ``spi_cs_n`` and release the frame logic in mid-frame.

The bench of c56f52f holds a check for each that fails on the RTL before 5683a85 (the commit message gives the failing lines) and passes after it.

Sign-off
--------

The whole run ended::

    SIGNOFF FAIL hammerhead (not signed off): 24 passed; failed: crossings, slack, clocks, record; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults

``clocks`` failed only on its pending row: the power-1 misses (ADC capture port skew 0.651 ns, clock slew 246 ps at two registers) are gone, with the worst port skew at 0.367 ns and the worst clock slew 62 ps. So are the SRAM clock-pin slew and the point-table ``A_DOUT`` load of ``electrical``. ``record`` failed because power, setup slack and the excepted endpoints moved from route-8's figures. The other three need a word each.

``crossings``::

    fail unlisted/func: 48 crossings with no [[crossing]] entry: spi_cs_n (asynchronous) to out_spi_miso (spi_sclk)
    fail synchroniser/spi_cs_n: logic ahead of u_core.u_spi.frame_refused joins spi_cs_n, u_core.port_ready and can glitch

``frame_refused`` takes ``spi_cs_n`` and ``port_ready`` into its D logic. ``spi_cs_n`` was named asynchronous by its synchronizer entry, so every path from it into the ``spi_sclk`` domain became a crossing. It moves only while ``spi_sclk`` is low, and those paths are timed against ``spi_sclk`` with its input delay, so 731e90e lists them as such. ``port_ready`` keeps its own entry, whose reason now describes the new reset.

``slack``::

    fail recovery/shift/slow_1p08V_125C: -0.54678 ns (at least 0), _200544_/Q to _198655_/RESET_B; 78 of 907 endpoints miss, by 31.23 ns in all
    fail setup/func/slow_1p08V_125C: -0.31111 ns (at least 0), _200330_/Q to _194130_/D; 7 of 16097 endpoints miss, by 0.7307 ns in all
    fail setup/capture/slow_1p08V_125C: -0.31111 ns (at least 0), _200330_/Q to _194130_/D; 7 of 15481 endpoints miss, by 0.7307 ns in all

Every recovery miss starts at ``adc_soft_reset`` (group 2 in shift) and ends at an ADC-domain reset pin, clocked in test mode by group 0. With ``test_mode`` high the ADC reset request is ``rst_n & ~(adc_soft_reset & ~test_mode)``, which is ``rst_n``. Synthesis built it as an ``sg13g2_o21ai_1`` with ``adc_soft_reset`` on A2, ``~rst_n`` on A1 and ``nand(rst_n, test_mode)`` on B1, so both other inputs follow ``rst_n``, no constant blocks the arc, and STA timed it across the group offset. Route-8 passed only because the flop sat in another group. e9ed6b2 declares the path false in the shift SDC, with the shift simulation as the check behind it. OpenSTA on route-9's database at slow then finds no recovery path left in shift (without the exception, -0.43 ns at the same pins).

The setup miss was not in the flow's own timing, which read +0.038 ns after the second touch-up round. Its launch clock passes ``clock_balance_374``, an ``sg13g2_buf_4`` driving 259 fF, and ``clkbuf_1_1_0_clk_group2_regs`` at 0.67 ns, and its data an ``sg13g2_a221oi_1`` with 1.04 ns of slew. The gap between the two timers was not traced. It stays pending.

``electrical``: ``fanout40594``, an ``sg13g2_buf_1`` of the repair stage, drives 314.8 fF (limit 300) in every mode. It stays pending.

After the run, ``signoff run --only lock,design,bench,size,placement,crossings,slack,clocks,electrical,routing,sdc,constrained,exceptions,power,goals,record --record`` on route-9's results with the configuration and constraints of e9ed6b2 gave::

    PASS  crossings    18 of 18 items passed, 296 s
    OPEN  electrical   25 of 28 items passed (the three capacitance items, pending)
    OPEN  slack        55 of 57 items passed, 712 s (setup func and capture, pending)
    OPEN  routing      5 of 6 items passed, 897 s (top_layer, pending)
    PASS  clocks       21 of 21 items passed, 1066 s
    PASS  exceptions   3 of 3 items passed, 1066 s
    SIGNOFF PARTIAL hammerhead (not signed off): 12 passed; open: routing, slack, electrical

Shift setup and recovery at slow came to +1.478 ns. The same run renewed ``runs/signoff.csv`` with route-9's figures.

Figures
-------

============================================ ======================= =======================
Figure                                       Route-8 (release 1.0)   Route-9
============================================ ======================= =======================
Power on the workload run                    51.08 mW                23.707 mW
Clock network power                          24.60 mW                9.279 mW
Setup, func and capture, slow                +0.015 ns               -0.311 ns (7 endpoints)
Setup and recovery, shift, slow              +0.700 ns               +1.478 ns with e9ed6b2
Hold, worst of every mode and corner         +0.075 ns               +0.048 ns (shift and capture, fast)
Worst port skew                              0.595 ns                0.367 ns
Worst clock slew, typ                        within 150 ps           62 ps
Latest register, tree stage, slow            5.69 ns                 5.12 ns (ADC tree)
Balance buffers                              481                     379
Cell area after routing                      1.29 mm2                1.28 mm2
Router violations, DRC markers               0, 0                    0, 0
``signoff`` static IR at the workload        0.44%                   0.28%
============================================ ======================= =======================

Own checks
----------

``make signoff`` ran ``check-floorplan``, ``scan-sim`` and ``four-state`` (all pass) and then ``func-ir`` over the whole 512-point sweep. Its simulation took 18.6 minutes and its dump was cut into 1,580 windows, but the power rating of those windows at the script's four sessions would have taken at least three hours (17 windows rated in the first two to three minutes), so it was stopped there, and ``make signoff`` with it. The checks after it were run one by one on the same database, ``func-ir`` with ``FUNC_IR_POINTS=64``::

    PASS utilization: 52.32% against 53% +-1 (... 53.48% with them; TARGET_UTILIZATION 0.53)
    PASS shift groups: group 0 2550 (33.3%), group 1 2550 (33.3%), group 2 2550 (33.3%) of 7650 flops
    SCAN SHIFT PASS: 6 chains of 1275 flops at most, 11719800 flop states and 1548 scan_out bits checked
    FOUR STATE PASS: control outputs known in all 2768 clk cycles from reset, 4 exchanges
    HOLD BUFFERS PASS: 2.89% of cell area, limit 8% (2267 hold buffers of 36,997 um2 in 1,280,807 um2)
    TOP LAYER PASS: 82051 signal nets wired on Metal5 or below, and only the 47 ports above it, each on its bondpad_70x70
    GROUP OFFSETS PASS: steps 3.88 and 3.71 ns, at least 3.0 ns
    GROUP OFFSETS PASS: steps 8.93 and 8.57 ns, at least 0 ns; mux margins 14.19 and 5.20 ns with clk low 25.0 ns before scan_en changes
    SCAN ENABLE PASS: clk must stay low 6.176 ns after scan_en changes (_194524_/SCE), tester waits 10.0 ns

``shift-ir`` gave::

    SHIFT IR PASS: VDD 11.14 mV (0.93%), VSS 11.44 mV (0.95%) at 1.25 times the peak window (87.64 mW), limit 2% of 1.2 V

and ``make func-ir FUNC_IR_POINTS=64``::

    FUNC IR PASS: VDD 9.15 mV (0.76%), VSS 7.68 mV (0.64%) at 1.25 times the peak window (33.24 mW), limit 2% of 1.2 V

Both rest on the typical Liberty and are estimates. The whole-sweep figure remains that of route-8's rebuilt database (VDD 0.98%, VSS 0.76% at 61.17 mW).

The bad-input twins of ``check-floorplan``, ``four-state``, ``scan-sim``, ``hold-buffers``, ``top-layer``, ``group-offsets`` and ``scan-enable`` ran on route-9's database and caught every case (``BAD INPUTS PASS`` each), and so did ``shift-ir-bad`` on the dump of the shift run above. ``func-ir-bad`` on the 64-point dump first missed its weak-grid case::

    FAIL weak               the check did not fail as expected (exit 0)

The case removes the TopMetal2 VDD stripes and doubled the TopMetal1 sheet resistance, which at the func peak of route-8 (60 mW) crossed 2%, but not at route-9's 33 mW. It now takes eight times the resistance, and the twin caught every case::

    PASS weak               removed 33 VDD stripes, TopMetal1 at 0.168 ohm/sq: FUNC IR FAIL: VDD 33.74 mV (2.81%), VSS 12.37 mV (1.03%) at 1.25 times the peak window (31.77 mW)
    BAD INPUTS PASS

Not run or not checked
----------------------

* The hand-off views were not rebuilt from route-9. Release 1.0.1's views stay route-8's.
* ``func-ir`` over the whole sweep did not finish, and ``make signoff`` did not reach its end; route-9's func IR figure rests on 64 of the 512 points.
* The kit's ``antenna.drc`` deck was not run on route-9.
* The setup miss and the capacitance pin were not repaired on the routed database.
* The whole run's ``crossings`` and ``slack`` figures are those of the configuration of c56f52f; the items' figures with the fixes come from the ``--only`` run above.
