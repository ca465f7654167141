Trials feed-8 and diodes-feed-8: the ADC test mux gets its own feed
=====================================================================

On trial diodes-8 the shift port skew of ``clk_group0`` read 0.617 ns against the 0.6 ns limit (``runs/diodes_trial.rst``). ``signoff`` measures each port register against the mean arrival of all 2,547 sinks of the group. Group 0's own tree spans 4.07 to 5.37 ns at slow, with its mean at 4.65 ns. Its eight port registers are the ADC capture flops that head chains and the chain tails, and all of them hang on the ADC tree, which the balance step aligns with the group's latest leaves and not with its mean. They arrive 0.40 to 0.62 ns after the mean.

Tracing ``_199974_`` back to the group mux showed why this path is long. In the test modes the ADC tree takes group 0's clock at the ADC test mux, which sits at (698, 843) um beside the ADC clock pad, 800 um from the clock cluster. One ``sg13g2_buf_4`` (``clock_balance_191``) drove both that 99 fF wire and group 0's own tree::

    u_clock_reset.u_group_mux0.u_cell  (1321,1361)  out 1.142 ns
    clock_balance_470  buf_8                         out 1.271
    clock_balance_369  buf_8                         out 1.369
    clock_balance_191  buf_4   (1320,1353) fo 2      out 1.609
    u_clock_reset.u_adc_clock_mux.u_cell (698,843)   out 2.747
    ... ADC tree, four balance buffers ...
    _199974_/CLK  sdfrbpq_1 through _141485__36430   5.365 (falling edge, less half the period)

(flow extraction of diodes-8, slow library, no corner scaling.)

Fix
---

cf2087f adds a step to the touch-up stage (``route_touchup.tcl``), next to the SPI inverter step. It follows the ADC test mux's ``A1`` input back through buffers to the group mux and, unless the buffer on ``A1`` already hangs on the group mux output, connects ``A1`` to a new ``sg13g2_buf_16`` (``touchup_adc_mux_feed``) on that output. The old net loses its long wire and is routed again with the nets the stage changes. Func is untouched, since the mux passes ``adc_clk`` there.

Before the run we estimated three ways of doing this on diodes-8's final database, with the new net's wire as a lumped 95 fF. An upsized ``clock_balance_191`` and a new buffer below ``clock_balance_369`` both moved group 0's own tree earlier than the ADC registers and made the skew worse (+0.064 and +0.048 ns). A new buffer on the group mux output took the worst register from 0.596 to 0.503 ns off the mean, moved the func mean of group 0 by 44 ps and changed no worst hold or setup slack in any mode.

Runs
----

Both trials ran the touch-up stage of cf2087f and everything after it on a copy of a repaired database, in a clean checkout of cf2087f::

    make run RUN_SCRIPT=route_touchup.tcl ...   (the recipe's second command)
    make gds -o <results>/5_route.odb ...

``feed-8`` started from route-8's repair stage at 6 threads (touch-up 36 minutes, final report, seal ring and fill 8 minutes). ``diodes-feed-8`` started from diodes-8's at 8 threads with ``SRAM_DIODES=1`` (21 and 9 minutes). Each was checked by ``signoff run --only`` in its own output folder: feed-8 with ``slack,clocks,electrical,antenna,routing,parasitics,corners,placement,power,ir`` (14 minutes at 5 cores), diodes-feed-8 with those and ``lvs,drc,gatesim,equiv,rtl`` (10 cores). The project's own checks on the final database and both antenna decks on the GDS were run on diodes-feed-8.

Results
-------

========================================= =========== =========== =========== =================
Figure                                    route-8     feed-8      diodes-8    diodes-feed-8
========================================= =========== =========== =========== =================
Func setup before the touch-up (flow)     -0.174 ns   -0.174 ns   +0.010 ns   +0.010 ns
Func setup after the touch-up (flow)      -0.018 ns   -0.005 ns   +0.022 ns   +0.021 ns
Setup, ``signoff`` slack, slow            +0.015 ns   +0.009 ns   +0.039 ns   +0.038 ns
Hold, ``signoff`` slack, worst            +0.075 ns   +0.080 ns   +0.072 ns   +0.069 ns
``clk_group0`` shift port skew, slow      0.595 ns    0.553 ns    0.617 ns    0.585 ns
``clk_group2`` shift port skew, slow      0.427 ns    0.427 ns    pass        0.452 ns
Power, ``signoff`` ir                     51.08 mW    51.11 mW    51.03 mW    51.06 mW
========================================= =========== =========== =========== =================

The worst setup path of feed-8 is route-8's (``_201391_`` to ``_196791_``), 6 ps tighter. Both trials pass ``slack`` (54 of 54), ``electrical`` (28 of 28), ``clocks`` (21 of 21), ``antenna``, ``parasitics``, ``corners``, ``placement``, ``power`` and ``ir``, and ``routing`` has only its ``top_layer`` row open. ``signoff``'s lines on feed-8::

    pass setup/func/slow_1p08V_125C: 0.00894 ns (at least 0), _201391_/Q to _196791_/D
    pass port_skew/shift/slow_1p08V_125C/clk_group0: 0.55341 ns (at most 0.6), _199974_/CLK at 5.269, mean 4.716; 0 of 8 port registers over

On diodes-feed-8 the group's mean came 70 ps earlier (4.581 ns) and ``_199974_`` 101 ps earlier (5.166 ns), so the skew fell by 32 ps, not by the 93 ps of the estimate: the unloaded ``clock_balance_191`` moved group 0's own tree more than the lumped model showed. ``lvs`` (26 of 26), ``gatesim`` (14 of 14), ``equiv`` and ``rtl`` (216 of 26,107 points on random cycles, as before) passed, and so did ``drc`` (3 of 3, 5,009 s) on the GDS with seal ring and fill::

    pass setup/func/slow_1p08V_125C: 0.037603 ns (at least 0), _201412_/Q to _196747_/D
    pass hold/shift/fast_1p32V_m40C: 0.069361 ns (at least 0), _198433_/Q to u_core.u_spi.u_answer_sync.gen_bit[0].u_first/D
    pass port_skew/shift/slow_1p08V_125C/clk_group0: 0.58468 ns (at most 0.6), _199974_/CLK at 5.166, mean 4.581; 0 of 8 port registers over
    SIGNOFF PARTIAL hammerhead (not signed off): 14 passed; open: routing; not run: lock, design, bench, ...

The own checks on diodes-feed-8 all passed::

    HOLD BUFFERS PASS: 1.51% of cell area, limit 8% (1195 hold buffers of 19,514 um2 in 1,289,026 um2; 1195 sg13g2_dlygate4sd3_1)
    TOP LAYER PASS: 81953 signal nets wired on Metal5 or below, and only the 47 ports above it, each on its bondpad_70x70
    GROUP OFFSETS PASS: steps 3.76 and 3.68 ns, at least 3.0 ns
    GROUP OFFSETS PASS: steps 8.54 and 8.50 ns, at least 0 ns; mux margins 14.19 and 5.22 ns with clk low 25.0 ns before scan_en changes
    SCAN SHIFT PASS: 6 chains of 1274 flops at most, 11702190 flop states and 1554 scan_out bits checked
    FUNC IR PASS: VDD 12.07 mV (1.01%), VSS 9.21 mV (0.77%) at 1.25 times the peak window (60.45 mW), limit 2% of 1.2 V
    SHIFT IR PASS: VDD 10.49 mV (0.87%), VSS 9.75 mV (0.81%) at 1.25 times the peak window (93.81 mW), limit 2% of 1.2 V

The IR figures rest on the typical Liberty and are estimates. The kit's ``antenna.drc`` gave no marker on the GDS. The stricter copy from the flow notes gave the same 51 markers as on diodes-8, the worst at 203.2 on ``hold37897``'s input, under the 220 that the notes accept. Each deck ran on one core in about 18 minutes.

Decision
--------

The feed step stays in the touch-up stage for both flows. With it, the SRAM input diodes keep ``clk_group0``'s shift port skew within the limit and give setup 38 ps of margin against route-8's 15 ps, so ``SRAM_DIODES`` now defaults to 1. The skew margin is then 15 ps, thin again, because the ADC registers still sit near the late end of a group tree that spans 1.3 ns. A wider cure would balance the test mux branches to the group's mean rather than to its latest leaf, at the tree stage.

A whole ``make signoff`` with these defaults has not run. At 8 threads it should rebuild diodes-feed-8's database, since the earlier stages repeat exactly at a fixed thread count. The bench, coverage and mutant items, ``check-floorplan`` and the four-state check do not depend on the route and were not run on either trial.
