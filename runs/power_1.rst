Trial power-1: the power changes from synthesis to the routed database
=======================================================================

Trial ``power-1`` is ``make gds FLOW_THREADS=6`` on a clean checkout of 5116303 with an empty build folder. It holds every change of release 1.1 up to then: the gated registers of the RTL (8d0ee5e, f89de91), the tree of trial T9 (``buf_16`` branches 400 um apart, ``buf_4`` leaves, feed buffers, test branches aligned on their mean and not balanced inside), the transition limit of 1.263 ns, then still in the mode SDCs, and the repair stage on ``eco_common.tcl`` with nominal resistance. It ran beside route-8's rebuild and the tree trials, so its times are not those of a run alone: placement at 16 minutes, tree at 24, global route at 32, first detailed route at 59, repair stage at 2 hours 9 minutes, touch-up at 3 hours 13 minutes. It was judged with ``signoff run --only`` in output folders of its own, with the constraints of main (6794bb9 on, limit in ``core_limits.sdc``), on three of its databases.

Power
-----

``signoff`` power of the repaired database (``5_3_fillcell``) gave 23.003 mW, and of the first touch-up round 23.009 mW, against 51.08 mW on route-8::

    PASS  power        5 of 5 items passed, 486 s
    figures: power_mw=23.009

On the final database, after both touch-up rounds, it gave 23.009 mW (``scripts/activity/power_tables.py`` on that run)::

    clock              8.569   37.2%
    sequential         8.316   36.1%
    combinational      5.962   25.9%
    macro              0.011    0.0%
    pad                0.151    0.7%

=================================== =========== ===========
Part                                Route-8     Power-1
=================================== =========== ===========
leaf buffers                        11.238 mW   2.945 mW
other tree buffers                  8.609 mW    3.066 mW
balance buffers                     4.401 mW    1.957 mW
muxes, feeds, gates, trunk          0.355 mW    0.601 mW
registers behind a clock gate       3,970       6,654
register-cycles with the gate shut  49.5%       83.0%
``u_measure`` (lanes)               11.985 mW   8.980 mW
``u_correct`` (engine)              7.691 mW    1.437 mW
SRAM macros                         0.555 mW    0.011 mW
=================================== =========== ===========

The saving, 28.1 mW, is above the plan's estimate for these changes (about 25 mW with the ``buf_4`` leaves of this trial, 21 mW with ``buf_8``), which leaves out the data that no longer toggles in the engine and the lanes outside their operations.

Tree
----

=============================== ============ ============
Figure, tree stage, slow        Route-8      Power-1
=============================== ============ ============
natural latest register         n/a          3.85 ns
latest register after balance   5.69 ns      5.27 ns
group means                     4.84-4.90 ns 4.64-4.66 ns
ADC branch mean, capture mode   5.67 ns      4.56 ns
balance buffers                 481          297
hold buffers after the tree     242          1,397 (1.83%)
setup after the tree            +0.357 ns    -0.054 ns
=============================== ============ ============

Timing and clocks
-----------------

The repair stage started from func setup -0.851 ns and hold -0.392 ns at slow (route-8: -0.850 and -0.397) and ended at -0.499 ns, with 851 cells added and 435 antenna diodes. The first touch-up round estimated +0.003 ns and read -0.650 ns once routed, and the second estimated +0.140 ns and read -0.075 ns on one endpoint in the flow's own timing. Hold buffers came to 3.02% of cell area.

``signoff`` on the first touch-up round's database::

    FAIL  slack        52 of 54 items passed, 699 s
            fail setup/func/slow_1p08V_125C: -0.65036 ns (at least 0), _196440_/Q to _192077_/D; 6 of 16094 endpoints miss
    FAIL  clocks       17 of 21 items passed, 1047 s
            fail port_skew/func/slow_1p08V_125C/adc_clk: 0.6514 ns (at most 0.6), _198047_/CLK at 2.722, mean 2.07; 10 of 56 port registers over
            fail slew/func/typ_1p20V_25C: 245.98 ps (at most 150), _199188_/CLK; 2 of 7647 pins over
    FAIL  electrical   16 of 28 items passed, 698 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_error_terms.u_bank2.u_macro/A_CLK 0.8091 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_point_table.u_bank.u_macro/A_DOUT[12] 68.82 fF (at most 64)

Hold was +0.074 ns. On the repaired database, before the touch-up, ``clocks`` also failed ``clk_group2``'s shift port skew (0.933 ns), which the touch-up's move of the SPI output register's inverter cured, as on route-8.

``signoff`` on the final database::

    FAIL  slack        52 of 54 items passed, 702 s
            fail setup/func/slow_1p08V_125C: -0.074794 ns (at least 0), _196440_/Q to _192076_/D; 1 of 16094 endpoints miss
    FAIL  clocks       17 of 21 items passed, 1025 s
            fail port_skew/func/slow_1p08V_125C/adc_clk: 0.6514 ns (at most 0.6), _198047_/CLK at 2.722, mean 2.07; 10 of 56 port registers over
            fail slew/func/typ_1p20V_25C: 245.99 ps (at most 150), _199188_/CLK; 2 of 7647 pins over
    FAIL  electrical   16 of 28 items passed, 702 s
    figures: power_mw=23.009 period_ns=9.708 setup_slack_ns=-0.074794 hold_slack_ns=0.096031

The electrical failures are those of the first touch-up round. Hold is +0.096 ns, above the 0.05 ns asked, and setup misses the +0.10 ns asked by 0.175 ns.

Causes and fixes
----------------

* The ADC port skew in func: the ADC tree is no longer balanced inside, and its capture registers at the pads came 0.65 ns after the mean of its 1,060 registers. cd88cab balances the ADC and SPI trees inside in the first pass; on power-1's placement (trial T12) that took them to 0.18 ns (own estimate, placement parasitics) at 414 balance buffers.
* The clock slew at two registers and at the error-term macros' clock pins: ``buf_4`` leaves over long wires. cd88cab makes the leaves ``buf_8`` and cc2447b gives the driver of each SRAM clock net the drive of a ``buf_16``.
* The point table's ``A_DOUT`` capacitance (68.8 fF against 64): the capture row's wire. The touch-up leaves SRAM pins out of its long-net buffering, and no fix was made.
* Setup: the worst paths are in ``timing/func/slow_1p08V_125C/setup.rpt`` of the check's output folder; they were not traced in this session.

Not run
-------

Neither ``drc``, ``lvs``, ``equiv``, ``rtl``, ``gatesim`` nor the own checks ran on power-1, nor the hand-off. The fixes of cd88cab and cc2447b were checked at the tree stage only.
