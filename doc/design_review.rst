Hammerhead-IFR design review
============================

Before design work began, the plan was given with the requirements to reviewers who had no part in it. Each of them hunted one kind of fault through the whole design (normal operation, limits and mode changes, budgets), worked concrete cases step by step and reported only what a case could show. The plan was fixed for every fault found. Severity is high where the chip would measure wrongly, stall or fail test in normal use, and medium where a budget, a mode or the floorplan breaks.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The shift offsets turn every functional path between groups into a hold path, because the kit's scan flops check D and its clock gates check GATE whatever the scan enable. A configuration bit from group 0 into group 2 needs more hold delay at slow than a ``func`` cycle leaves for setup, and padding the 384-bit accumulation bus across one boundary alone costs 3 to 7% of cell area.
     - high
     - False paths in the shift constraints from each group's clock to the D and GATE pins of the other groups, with the reason written. Chain paths stay timed, the ``scan_en`` network is timed at slow in a view of its own, no chain leaves its group, the scan output registers are clocked apart, and hold is budgeted from ``func`` and ``capture``.
     - Scan shift simulation with random functional inputs, CI scan check, shift-mode STA at fast and slow with no cross-group hold path.
   * - R2
     - After a point ``sweep_lock`` was still high, so the sequencer took the old lock three cycles after raising ``sweep_step``, settled on the old tone in about 0.75 us and measured the dwell at the wrong frequency. A second step with ``sweep_step`` already high gave the synthesizer no edge.
     - high
     - Four-phase handshake: wait for the lock to fall and then to rise, ``sweep_step`` lowered at dwell end, a time-out on each wait. Lock lost while settling restarts settling, lock lost in the dwell marks the direction.
     - test=synthesizer (lock and release 1 us late, random delays), test=errors (lock kept from the last point, lock lost in settling and in the dwell).
   * - R3
     - ``spi_sclk`` idles low in mode 0, so a reset synchronizer on it released at the second rising edge of the first frame after reset. The first two command bits were lost and a read could decode as a write elsewhere.
     - high
     - Frame logic reset while ``spi_cs_n`` is high or the core is in reset and released by the fall of ``spi_cs_n``, timed as recovery against the first ``spi_sclk`` rise. Request toggle and held data reset by ``rst_n`` only.
     - test=registers (first frame after reset, frames cut short, last bit just before ``spi_cs_n`` rises, frame too early after ``rst_n``), test=resets (``spi_cs_n`` high in mid-frame).
   * - R4
     - With write pointer 13 and read pointer 11, an ADC soft reset cleared only the write side. The read side popped unwritten entries, then saw 17 entries in an empty FIFO and fed stale sets to the accumulators, while the write side overwrote unread entries without an overflow.
     - high
     - Two-sided reset: the core stops popping and holds the read side until a synchronized flag shows the write side out of reset at pointer zero. The direction in flight is abandoned, flagged and measured again.
     - test=resets (ADC reset in mid-dwell with the clock running and stopped, ADC reset while idle), test=errors (FIFO overflow, measured again after the loss).
   * - R5
     - A real sample mixed against a complex reference keeps an image at twice the IF in every block sum. Two 16-sample sums of a steady 10 MHz tone differed by 11.9%, so a tight threshold never settled and a loose one passed a moving lane.
     - high
     - IF restricted so that a block spans whole periods of the IF and its image (since narrowed to k x fs/16, see S2). A limit on settling blocks ends the direction with an event and ``irq``.
     - test=workload (every direction settles), test=registers (``if_index`` 0 refused), test=errors (a waveform that never settles).
   * - R6
     - With the window applied before the mixer, the block sums came after both multipliers. At LANES=2 the second receiver ran a cycle behind, the decision came at cycle 9 and the first dwell set at cycle 10, over the limit of 8.
     - medium
     - Mix first and window last, so the block sums tap the mixer. Subtract and both threshold compares in one stage, stage table in the plan for both lane counts (dwell start later moved by S5).
     - FIGURE ``settle_latency_cycles`` of test=workload at LANES=4 and LANES=2.
   * - R7
     - With both directions selected, the reverse dwell can start about 80 cycles after the forward dwell ends. Its term read overwrote the forward terms while the forward correction could still run to cycle 120, and a dwell of 16 let the engine fall behind.
     - medium
     - Terms latched into the engine when its correction starts, and a dwell under 32 refused.
     - test=workload (both directions at dwell 32, each checked against its own terms, FIGURE ``write_latency_cycles``), test=memories (dwells of 31, 40, 16 and 0 refused).
   * - R8
     - The direction mask lived only in the point table, so steps such as 7F, 8F, 8R, 9F looked alike outside and the test set could not tell a port switch from a frequency step.
     - medium
     - ``sweep_trig`` removed (a sweep starts by register write) and its pad used for ``sweep_dir``, valid before ``sweep_step`` rises.
     - Every testbench run, which checks ``sweep_dir`` at each step against the point list.
   * - R9
     - ``sg13g2_dlygate4sd3_1`` is 2.3 times slower at slow than at fast. Lines sized at typical gave 2.0 ns steps at fast, and a ``scan_en`` change 14 ns into a cycle cut group 2's last pulse to 0.1 ns.
     - medium
     - Each line at least 3 ns at fast with the early derate (14 cells), slow values stated, ``clk`` held low 25 ns before ``scan_en`` changes, and a ``scan_out`` strobe per group and corner in the plan.
     - Shift-mode STA of the group arrivals at fast and slow, scan shift simulation with the tester protocol.
   * - R10
     - Channel 1 at 250 um less its 40 um halos left 0.28 mm2, about 0.19 mm2 of cells at 0.65 density, while the plan put about 1,700 flops and four 28 x 28 multipliers there before the reciprocal and repair. The east strip held only SPI.
     - medium
     - Channel 1 widened to 300 um for the ET0-3 read registers and term buffer. Multipliers and reciprocal in the east strip beside rows 2 and 3, accumulations normalized in the south and handed over as 64-bit words.
     - First placement run in runs/: density by region and global-route congestion.
   * - R11
     - The pad row sits 140 um inside the die edge and the pads are 180 um deep, so a 2,425 um core needs at least 3,065 um of die. A 3.0 mm die left a 2,360 um core at 55.9% utilization, and the keep-out shrank below the macro rows' span.
     - medium
     - Die = core + 2 x (320 um + ring gap), 3,125 um for the 2,425 um core.
     - CI floorplan check of utilization and keep-out on the placed design.
   * - R12
     - Two equal chains per group and no chain leaving its group force each group to a third of the flops. A 30/34/36 split gave chains of 1,050 to 1,260 flops, and groups could not follow regions, because the south region holds about 45% of the flops.
     - medium
     - Groups of a third of the flops within one, with the boundaries moved along the data flow at scan insertion.
     - CI scan check of chain lengths and group shares on the chain definitions.

Later cases
-----------

Five later cases held for the plan as reviewed. Each is fixed in the interface specification, which the plan now follows.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Dwells of free length let the mixer image into the ratios, by up to 15% at a dwell of 40 samples with 16-sample ramps.
     - high
     - Complementary ramps and dwells a multiple of 16, so the window is a rectangle smoothed by a 17-tap kernel with a zero at every multiple of fs/16.
     - test=workload and test=memories (waveforms with an image and an offset, dwells of 32 to 1024 checked word for word), test=memories (dwell of 40 refused).
   * - S2
     - With the IF at m x fs/32 and m odd, an ADC offset makes successive block sums alternate, so a point never settles.
     - high
     - IF restricted to k x fs/16.
     - test=workload (odd k = 3 with an offset on every receiver), test=memories (k = 5).
   * - S3
     - The synthesizer cannot tell a direction change from a new frequency.
     - high
     - Each rise of ``sweep_step`` requests the next list entry, one per selected direction. ``sweep_step`` stays high while a direction is measured again after an ADC reset.
     - Every full sweep in the testbench (synthesizer steps counted against the point list), test=resets (no new step at an ADC reset).
   * - S4
     - The low phase of ``sweep_step`` is never acknowledged and can be missed by a slowly sampling synthesizer.
     - medium
     - The chip waits for the lock to fall after lowering ``sweep_step``, and the synthesizer lowers the lock in answer.
     - test=synthesizer (step sampled at 10 MHz, random delays), test=errors (time-out waiting for the fall).
   * - S5
     - With LANES=2 the first dwell sample could come 9 cycles after the block.
     - medium
     - The decision is applied at the window stage, and the dwell starts with the set right after the block.
     - FIGURE ``settle_latency_cycles`` of test=workload at LANES=2 (2 or 3 cycles).

Found during implementation
---------------------------

These faults were found while the RTL and the testbench were written. Each changed the specification, and the RTL follows it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The four FIFOs' read-pointer synchronizers can resolve a full FIFO differently, so one receiver could drop a set that the others keep and the lanes would lose alignment for the rest of the sweep.
     - high
     - A set that finds any FIFO full is dropped from all four, and only one loss is counted.
     - test=errors (overflow with ``adc_clk`` faster than the core can take sets, then a checked measurement).
   * - I2
     - The sequencer ended a sweep at the last dwell, about 100 cycles before the correction wrote that direction, so a host reading the trace on ``sweep_done`` read stale words.
     - medium
     - Busy and ``sweep_done`` are held until every direction handed to the correction is in the trace.
     - test=workload and every sweep in the testbench (last direction read as soon as busy clears).
   * - I3
     - Each lost set crosses to the core as a toggle, so LOST undercounts once losses come faster than the core clock can sample them.
     - low
     - The specification states that LOST is exact while ``adc_clk`` is slower than ``clk``, which covers every case in which sets can be lost with the core running.
     - test=errors (exact count at 14 ns, saturation at 10 ns).
   * - I4
     - The port cannot both ignore every frame that starts before 200 ns after ``rst_n`` and take one that starts at 200 ns, because the release of the core's reset synchronizer moves by a clock cycle.
     - low
     - Frames within 120 ns of the rise are ignored, and frames between 120 and 200 ns may be taken or ignored whole.
     - test=registers (a frame at 100 ns ignored, the first frame at 200 ns taken).
   * - I5
     - Scan stitching joined each chain end straight to its ``scan_out`` pad, so ``scan_out`` followed the last flop of its chain in normal operation, against the specification. Every bench run on the final netlist failed on it.
     - medium
     - Each chain end reaches its pad through an AND with ``test_mode``.
     - ``signoff`` gatesim on the final netlist (every run), scan shift simulation with ``test_mode`` high.
   * - I6
     - Metal5 is the only signal layer over the SRAMs and it runs east-west, so every north-south route between the south region, the channels and the east strip must pass the 100 um centre gap or a side strip. Routes there came out longer than placement and global routing estimated, and a minimum gate drove 0.5 pF.
     - medium
     - Wires are cut at 400 um at placement, every register that drives a row crossing takes twice the drive at global route, and the touch-up buffers routed nets over the slew or capacitance limit. Setup, slew and capacitance are met on ``route-8``.
     - ``signoff`` slack and electrical on the routed design (``runs/route_1.rst``, ``runs/route_7.rst``, ``runs/route_8.rst``).
   * - I7
     - Without a region, global placement spread the correction engine over the whole core, so its operand registers drove multiplier rows up to 1.6 mm away across the SRAM rows. Of the 676 endpoints of route-1 that missed setup, 647 start and end inside the engine, while the east strip held 16% cells.
     - high
     - A region steers the engine's cells into the east strip during global placement, and the centre gap is 200 um wide for the term write bus that still crosses rows 2 and 3. Setup is met on ``route-8`` (+0.015 ns at slow).
     - Placement and global-route timing of the closure trials, region densities (``runs/closure_1.rst``, ``runs/route_2.rst``, ``runs/route_8.rst``).
   * - I8
     - The tree step hung each SRAM's clock pin on a net of its own shift group, up to 1,381 um away, while its capture row belongs to another group clocked earlier, so the read path lost about 1.7 ns once the clock wire was routed round the macro rows.
     - medium
     - The SRAM clock net is chosen against the capture row's own clock, from every group's tree, with drivers outside the pin's channel counted at five times their vertical distance.
     - Clock tree trials 4 and 5 (``runs/closure_1.rst``), and setup of every path, the SRAM reads included, met on ``route-8`` (``runs/route_8.rst``).

Power changes of release 1.1
----------------------------

The RTL changes for power (``doc/plan.rst``, *Power*) were given to reviewers who had no part in them, with only the interface specification, the plan and the change. They followed every register whose update became conditional to each place its value is read, cycle by cycle, and could show no case in which the pins or the registers differ. The rows below list what each review worked through and the points it left to be settled elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Case worked through
     - Severity
     - Outcome
     - Covered by
   * - P1
     - Capture rows of the error-term and trace SRAMs loaded only in the cycle after a read: a host read meeting an engine read, a host read of terms 6 and 7, a host write, reads right after reset, test mode. The SRAM read enable held low in idle cycles, checked against the kit's model of the macro.
     - none shown
     - No change. The review asked whether synthesis puts logic between the macro pin and the capture flop; the synthesized netlist of 8d0ee5e shows all 512 capture flops taking ``A_DOUT`` directly, behind clock gates.
     - Bench (12 runs), ``equiv`` and ``rtl`` on the final netlist.
   * - P2
     - Multiplier, adder and normalizer stages clocked only while an operation passes: back-to-back issues at steps 0 to 2 and 11 to 13, the reciprocal's passes at steps 36, 39 and 42, engine reset in mid-correction, the first cycles after reset.
     - none shown
     - No change. The review could not read ``hh_reciprocal``; it reads the product only through the pass operands and at ``take_estimate`` and ``take_result``, which fall three cycles after their issues. Every inserted clock gate has its test enable on ``scan_en`` (132 of 132 in the netlist of 8d0ee5e).
     - Bench, scan shift simulation on the final netlist.
   * - P3
     - Lane dwell accumulators with the clear folded into the enable: every combination of clear, low enable and high enable.
     - none shown
     - No change.
     - Bench (test=lanes, test=workload).
   * - P4
     - Lane window stages loaded only in the two cycles that carry a taken set: LANES=2 and LANES=4, back-to-back takes, a take in the cycle of ``dwell_start``, the last set of a dwell, dwell abort and engine reset in mid-dwell.
     - none shown
     - No change. The review notes that the enables are high on nearly every cycle of a dwell, so the change saves power outside dwells only and does not lower the peak window that sizes the grid.
     - Bench, func IR at the peak window.
