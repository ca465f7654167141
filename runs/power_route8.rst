Power of route-8 by kind, unit and clock network
=================================================

Release 1.0.1 draws 51.08 mW on the bench's ``workload`` run at 103 MHz. These tables split that figure, so that each change for release 1.1 can be given the saving it is worth before it is made.

The database is route-8's, rebuilt from a clean checkout of ba96ff8 at 8 threads (``make gds``). Its touch-up gave route-8's figures line for line (``Touchup_2, func, slow: setup WNS -0.018 ns``), and ``signoff run --only power`` on it gave 51.079 mW in 429 s, as route-8 did. ``scripts/activity/power_tables.py`` reads that run's ``report.json``, its per-instance ``power/instances.tsv``, its annotated activity (``activity/activity.tcl``) and the final netlist. The workload lasts 3.51 ms (362,031 ``clk`` cycles), and its activity comes from a gate-level run without cell delays, so glitch power is left out. Every figure rests on the typical Liberty, as ``signoff`` power does.

By kind
-------

============== ========= ======
Kind           mW        Share
============== ========= ======
clock network  24.603    48.2%
sequential     19.318    37.8%
combinational  6.434     12.6%
SRAM macros    0.555     1.1%
pads           0.170     0.3%
============== ========= ======

By unit
-------

Registers take the unit of their output net and other cells the unit of the registers they drive. The clock network is every cell that the three clock pads reach through buffers, inverters, clock gates, the clock muxes and the delay lines.

======================================= ======= ======
Unit                                    mW      Share
======================================= ======= ======
clock network                           24.603  48.2%
``u_measure`` (lanes, window, settling) 11.985  23.5%
``u_correct`` (correction engine)       7.691   15.1%
core registers between units            2.812   5.5%
``u_trace``                             0.615   1.2%
FIFOs, four                             1.930   3.8%
``u_error_terms``                       0.409   0.8%
ADC capture, four                       0.500   1.0%
pads, registers, SPI, point table, rest 0.535   1.0%
======================================= ======= ======

Clock network
-------------

================================ ===== ======
Part                             Cells mW
================================ ===== ======
leaf buffers (all sg13g2_buf_16) 1,213 11.238
other tree buffers               568   8.609
balance buffers                  481   4.401
clock gates                      121   0.204
trunk from the pad               8     0.125
group and test muxes             5     0.026
delay lines (off in func)        30    0.000
================================ ===== ======

Of the leaf buffers' 11.24 mW, 8.19 mW is their own internal power, which a ``sg13g2_buf_4`` cuts to a quarter (0.0395 against 0.155 pJ a cycle in the typical Liberty), and 3.05 mW is the switching of their wire and flop pins.

Registers and clock gates
-------------------------

Of the 7,641 registers, 3,970 sit behind 121 clock gates, and a gate is closed on 49.5% of the register-cycles of the workload. The register groups below are clocked on every cycle although they change on few of them ("changed" is the share of cycles on which the output toggles).

========================================================== ===== ======= ===========
Registers                                                  Flops Clocked Changed
========================================================== ===== ======= ===========
error-term capture row (``terms_data``)                    384   100%    0.0%
trace capture rows (``first_capture``, ``second_capture``) 128   100%    0.0%
multiplier stage 1 (``rows_*``)                            664   100%    1.0 to 1.6%
multiplier stage 2 (``pair_i``, ``pair_q``)                222   100%    1.0%
multiplier stage 3, exponent, normalizer stage 1           240   100%    0.1 to 1.9%
lane dwell accumulators (``low_*``, ``high_*``)            384   100%    5.6 to 5.9%
lane window stages (``window_*_reg``, ``product``)         312   100%    24%
lane mixer delay (``mixed``, ``mixed_delay``)              256   100%    45.6%
engine trace words (``trace_first``, ``trace_second``)     128   95%     0.0%
========================================================== ===== ======= ===========

SRAMs
-----

``scripts/activity/workload_activity.sh`` runs the same workload on the RTL with a counter on each SRAM wrapper:

====================== ======= ======= ===== ====== =====
SRAM                   Cycles  Enabled Reads Writes mW
====================== ======= ======= ===== ====== =====
error terms, each of 6 362,031 671     647   24     0.064
trace, each of 2       362,031 712     65    647    0.065
point table            362,031 1,024   512   512    0.044
====================== ======= ======= ===== ====== =====

The macros are enabled on 0.2 to 0.3% of the cycles. Their power is almost all clock power on idle cycles: the Liberty gives 0.436 pJ a rising edge when ``A_MEN`` is low and ``A_REN`` high, which the wrappers held on every idle cycle, and none when all three enables are low.

Func IR over the whole sweep
----------------------------

``scripts/func_ir.sh`` with all 512 points (c0ec499) on the same database traced the workload at gate level in 16.6 minutes (3.9 GB dump, 1,580 windows of 100 cycles) and gave::

    FUNC IR PASS: VDD 11.74 mV (0.98%), VSS 9.10 mV (0.76%) at 1.25 times the peak window (61.17 mW), limit 2% of 1.2 V

Route-8's own run, over 64 points, had read 0.97% and 0.75% at 60.47 mW. The figures rest on the typical Liberty and are estimates.

What the tables point to
------------------------

Half of the power is the clock network, and 11.2 mW of it is the leaf buffers, which the tree builder made ``buf_16`` though each drives 8 flops. A third of the sequential power goes to registers that are clocked on every cycle while they hold: the capture rows, the correction engine's pipeline (busy on 14.5% of the cycles) and the lanes' accumulators and window stages outside the dwell. The plan (``doc/plan.rst``, *Power*) takes each of these with the saving that these tables give it.
