IR drop in both modes on route-1
================================

The specification asks for a static drop within 2% per rail at 1.25 times peak power, fed from the six core pads per rail, in func and in shift. ``signoff``'s ir item judges the workload's average power (route-1: 0.47% and 0.45% at 53.7 mW against 1.6%). These are the project's own figures at the peak, from ``make func-ir`` (``scripts/func_ir.sh``) and ``make shift-ir``, both run on route-1's final database and netlist. Every power and drop figure rests on the typical Liberty only and is an estimate.

========= ============================================ ========== ============ ======================= =======================
Mode      Activity                                     Peak (mW)  1.25 x (mW)  VDD                     VSS
========= ============================================ ========== ============ ======================= =======================
func      gate-level workload, 64 points at dwell 32   64.51      80.63        10.47 mV (0.87%)        12.52 mV (1.04%)
shift     scan shift simulation through every chain    95.24      119.05       13.46 mV (1.12%)        10.77 mV (0.90%)
========= ============================================ ========== ============ ======================= =======================

The func activity comes from a gate-level simulation of the final netlist running the bench's workload, with the sweep cut to points 0 to 63 (82 exchanges, every one at the shortest dwell of 32 sets) so that the dump stays near 560 MB. The 199 windows of 100 cycles lie between 53.34 and 64.51 mW, and the five highest are spread over the sweep within 0.25% of each other, so a longer sweep is not expected to raise the peak much. The full 512-point sweep was not simulated.

From the func report::

    Peak window   window_118.vcd, from 377.432 us to 378.403 us (100 cycles), 64.51 mW
    Scaled power  1.25 x 64.51 mW = 80.63 mW
    VDD       64.5 mW       10.47 mV            0.87%  2% (24.0 mV)  FILLER_499_3766 (2158.32, 2237.76, Metal1)
    VSS       64.5 mW       12.52 mV            1.04%  2% (24.0 mV)  clkbuf_4_5_0_clk_group2_regs (622.80, 1758.09, Metal1)
    FUNC IR PASS: VDD 10.47 mV (0.87%), VSS 12.52 mV (1.04%) at 1.25 times the peak window (64.51 mW), limit 2% of 1.2 V

From the shift report::

    Peak window   window_025.vcd, from 51.735 us to 53.735 us (100 cycles), 95.24 mW
    SHIFT IR PASS: VDD 13.46 mV (1.12%), VSS 10.77 mV (0.90%) at 1.25 times the peak window (95.24 mW), limit 2% of 1.2 V

Bad inputs: ``tests/func_ir_bad.sh`` fails on a weak grid (33 VDD TopMetal2 stripes removed and the TopMetal1 sheet resistance doubled, 2.54%), a garbled dump, a missing dump and a missing SPEF, and ``make shift-ir-bad`` on a weak grid (3.60%), a garbled dump, a missing dump and a missing SPEF. Both report BAD INPUTS PASS. Dynamic drop, current density and the other corners were not analysed. The figures have not yet been taken on a later routed database.
