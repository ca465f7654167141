First synthesis and the lane count
==================================

Run ``synth-lanes`` at commit 843f2c5, flow synthesis script (``flow/scripts/synth.tcl``, ABC with the platform's area script) with ``LANES`` set by ``read_slang -G`` to each value in turn. Counts are from the script's own cell report. Logic cells leave out pads, macros, buffers and ties.

========================== ========= =========
Figure                     LANES=4   LANES=2
========================== ========= =========
all cells                  114,942   110,152
buffers (removed later)    58,903    56,419
logic cells                55,957    53,651
flops                      7,892     7,781
clock gates                118       118
cell area, flops as scan   1.005 mm2 0.977 mm2
core side at 53%           2,507 um  2,496 um
========================== ========= =========

The planned size is 31,000 logic cells. Both counts lie well above it, and LANES=2 lies nearer, so ``LANES`` is set to 2. No logic was added or removed to move either count.

The lane count moves the total by only 2,300 cells, because at LANES=4 each lane already shares its mixer and window multipliers between I and Q over its two cycles a sample. The correction engine is most of the excess: about 30,700 logic cells with the area script (its four 28x28 Booth multipliers are about 11,400 of them), against roughly 25,200 with Yosys's default script.

Not checked here: timing (judged at placement), scan, and the reason the area script gives 1.3 times the cells of the default one.
