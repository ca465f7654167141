Hammerhead-IFR plan
===================

Hammerhead-IFR is a flat chip in IHP SG13G2. A ring of 71 pads surrounds one core with 51,386 logic cells at the first synthesis (buffers and ties aside, against 31,000 planned) and nine SRAM macros, clocked at 103 MHz. The core takes four 14-bit IF receivers from a DDR ADC, mixes each against a shared NCO, waits until short block sums agree, accumulates a windowed dwell and writes error-corrected S-parameters to an on-chip trace, which the host reads over SPI. Pins, registers and arithmetic are specified in the interface specification. These notes say how the chip is built and derive its main sizes and margins. Figures that rest on the planned cell area or on typical models are marked as estimates, and the last section lists what replaces them.

Data flow
---------

Each ADC channel is captured at its pads on both edges of ``adc_clk`` and crosses into the core clock through its own asynchronous FIFO. The four FIFOs are written on the same edge, so the core takes a whole sample set when all four hold one. A set arrives every 2.06 ``clk`` cycles on average. The pop logic takes a set at most every other cycle, which gives every lane two cycles per set and still drains the FIFOs.

The NCO advances by k x 2^28 for every set taken, used or not, and its top four bits index a 16-entry cosine and sine table. The IF is k x fs/16 with k from 1 to 7. Every 16-set block therefore spans whole periods of the IF, of its image at twice the IF and of the tone that an ADC offset leaves at the IF, and a steady input gives equal block sums.

Each lane mixes first and windows last. The block sums are taken at the mixer output, and a direction is settled at the end of the first block whose sums agree with those of the block before, within the point's threshold, on every receiver. The dwell starts with the set right after the settled block. That set is still in the lane pipeline when the decision is registered, and the decision is applied at the window stage, so no set is discarded between block and dwell.

The window has a 16-sample raised-cosine ramp at each end, the closing ramp being the complement of the opening one. With the dwell a multiple of 16 and at least 32, the window is a rectangle of D - 16 sets smoothed by a 17-tap kernel. Its spectrum is zero at every nonzero multiple of fs/16, so neither the image nor an ADC offset reaches the accumulations.

At dwell end every lane normalizes its receivers' 48-bit I and Q sums to block floating point and hands four 64-bit words to the correction engine. The engine forms the test-over-reference ratios and applies the direction's six error terms, which were read during the dwell and are latched into the engine when its correction starts. Both corrected values of a direction are written to the trace in one cycle.

The sequencer runs one four-phase exchange with the synthesizer per selected direction. It waits for ``sweep_lock`` low, sets ``sweep_dir``, raises ``sweep_step`` a cycle later and waits for the lock to rise. It then settles, counts the dwell and lowers ``sweep_step`` after the last dwell set, and the synthesizer answers by lowering the lock. Every rise of ``sweep_step`` asks for the next entry of the synthesizer's frequency list, so the list holds one entry per selected direction.

Units
~~~~~

================== ========= =============================================================== ============
Unit               Instances Function                                                        Clock
================== ========= =============================================================== ============
``hh_adc_capture`` 4         seven pins on both edges into one 14-bit sample per cycle       ``adc_clk``
``hh_async_fifo``  4         16 entries, Gray pointers, two-sided reset handshake            both
``hh_measure``     1         pop control, NCO, window, lanes, sequencer and hand-over        ``clk``
``hh_nco``         1         32-bit phase, coefficient table                                 ``clk``
``hh_window``      1         dwell weights and accumulator enables                           ``clk``
``hh_lane``        LANES     mixer, block sums, settling compare, accumulators, normalize    ``clk``
``hh_settle``      1         sequencer, handshake, settling decision, dwell count, time-outs ``clk``
``hh_correct``     1         ratios and six-term correction on a shared complex multiplier   ``clk``
                             and a Newton-Raphson reciprocal
``hh_error_terms`` 6 macros  1024x64, term j in bank j at address {direction, point}         ``clk``
``hh_trace``       2 macros  1024x64, slots 0 and 2 in bank 0, slots 1 and 3 in bank 1       ``clk``
``hh_point_table`` 1 macro   512x32, dwell, threshold and direction mask                     ``clk``
``hh_spi``         1         mode 0 frame logic, toggle handshake to the core                ``spi_sclk``
``hh_regs``        1         register map, events, refusals, ADC reset control               ``clk``
``hh_clock_reset`` 1         group muxes, delay lines, test clock muxes, reset synchronizers all
================== ========= =============================================================== ============

With LANES=4 each lane serves one receiver, and with LANES=2 a lane serves two receivers on alternate cycles. SRAMs, clock gates, clock muxes, synchronizers, delay lines and pads are used only through their wrappers (``hh_sram_1024x64``, ``hh_sram_512x32``, ``hh_clock_gate``, ``hh_clock_mux``, ``hh_sync``, ``hh_reset_sync``, ``hh_delay_line`` and the ``hh_pad_*`` cells).

Clocks and modes
----------------

============ === ======== ============================== ===============================
Clock        Pad Period   Source                         Drives
============ === ======== ============================== ===============================
``clk``      S   9.708 ns 103 MHz from the pad           core, through three group muxes
``adc_clk``  W   20 ns    forwarded with the ADC data    capture and FIFO write sides
``spi_sclk`` E   40 ns    host, runs only inside a frame SPI frame logic
============ === ======== ============================== ===============================

The three clocks are mutually asynchronous. Every crossing goes through a FIFO with two-flop pointer synchronizers, the SPI toggle handshake with held data, or a two-flop synchronizer at the pad (``sweep_lock``, ``rst_n``).

``clk`` runs from the south pad to a root buffer near the centre of the core and then through three group clock muxes (``u_group_mux0`` to ``u_group_mux2``). In ``func`` and ``capture`` every mux selects the root, group 0 having the root on both inputs, so every group passes one mux cell and the clock tree balances all three below the muxes. The ADC and SPI domains each pass a test clock mux (``u_adc_clock_mux``, ``u_spi_clock_mux``), which selects the group 0 and the group 2 clock in test mode, so every flop can be scanned.

The three group muxes and both delay lines form one cluster, placed and fixed before global placement (``flow/scripts/place_regions.tcl``). It sits in channel 2 on the centre gap, the point nearest the core centre that the ``clk`` pad reaches through the gap between the trace macros without crossing a macro. The mux row is flanked by the two lines, each ending beside the mux it feeds, and the second line runs back along its row so that it starts where the first ends. The tree builder sees the clock pad net end at the cluster and builds each group's tree below its mux. The ADC and SPI test muxes are not in the cluster. After global placement each goes to the middle of its own registers (``flow/scripts/post_global_place.tcl``), so that in ``func`` the ADC clock runs from its west pad to the capture flops without a detour through the centre, and in the test modes the group clock reaches the test mux as one more branch of its tree.

The tree builder takes ``sg13g2_buf_16`` for the branches, 400 um apart, and ``sg13g2_buf_8`` for the leaves, each of which drives 8 flops and about 40 um of wire. Left to itself it made all 1,759 buffers of route-8 ``buf_16``, and the leaves alone drew 11.2 mW (``runs/power_route8.rst``). A ``buf_16`` at the core edge beside the ``clk`` pad drives the 1 mm to the cluster, one beside each group mux drives that group's tree, and each test mux has one on its test input, beside its group mux, and one on its output. Sinks scattered over the core (the ADC pointer registers and the reset synchronizers among them) shared leaves whose registers lay up to 1.15 mm from the leaf buffer, so every register more than 200 um from its leaf buffer gets a buffer of its own cluster (150 um across at most).

The balance passes (``flow/scripts/clock_balance.tcl``) then pad every early branch of the three group trees up to their common latest leaf, and pad either a test mux branch or its group's own tree, in front of its feed, until the mean register arrivals of the two agree. ``signoff`` measures a port register in shift against the mean of all the group's sinks, and the ADC registers that head and end group 0's chains sit on the ADC branch. The ADC and SPI trees are padded inside in the first pass only, in func, where their own port registers are measured against their own mean. Later passes would pad them up to the far ADC sample registers near the north pads, which cost 1.4 ns for every group on trial T6, and with no inside balance at all the ADC capture registers came 0.65 ns from the ``adc_clk`` mean on trial power-1. On power-1's placement (trial T12, placement parasitics) the registers lie between 4.19 and 4.79 ns at slow with 414 balance buffers, against 4.70 to 5.69 ns and 481 on route-8 (``runs/tree_trials.rst``). The latest leaf misses the 3.5 ns aimed at and the balance buffers the 200, because the test branch alignment pads group 0, the other groups follow it, and the first pass pads the ADC tree.

The SPI output register takes the falling edge through an inverter, which the tree builder hangs on a leaf. In shift, where the SPI tree hangs below group 2's clock, that register came out 0.641 ns after the mean of the group's port registers (route-7, against 0.6 ns). The touch-up after routing feeds the inverter from the first buffer below the SPI clock mux instead, two buffer levels earlier, and route-8 reads 0.427 ns.

======= ========= ======= ======== ========================= ======================
Mode    test_mode scan_en ``clk``  Other clocks              Group offsets
======= ========= ======= ======== ========================= ======================
func    0         0       9.708 ns ``adc_clk``, ``spi_sclk`` none
shift   1         1       20 ns    none                      0, one line, two lines
capture 1         0       9.708 ns none                      none
======= ========= ======= ======== ========================= ======================

Setup is closed in every mode at slow (1.08 V, 125 C) with 5% OCV and 0.3 ns uncertainty, and hold at slow and at fast with 50 ps. Hold buffers are sized from ``func`` and ``capture``.

Resets
------

``rst_n`` enters at an east pad and is synchronized for the core (``u_core_reset_sync``) and for the ADC domain (``u_adc_reset_sync``), with asynchronous assert and synchronous release. Both synchronizers are bypassed to the pin in test mode, so the tester controls reset directly. The core synchronizer drives a buffered tree to about 7,000 flops (estimate), and its release is timed as recovery and removal.

The SPI frame logic (bit counter, shift register) is reset while ``spi_cs_n`` is high or the register port is not ready, and released by the fall of ``spi_cs_n``. The port becomes ready about 170 ns after ``rst_n`` rises, at a ``clk`` edge at which the synchronized ``spi_cs_n`` reads high, which can be up to two cycles after the pin fell. A flop on ``spi_sclk`` (``frame_refused``, cleared while ``spi_cs_n`` is high) is set by a rising edge that finds the frame logic in reset, and holds it in reset until ``spi_cs_n`` rises, so a frame is not released after its first edge. The one exception is a rise of ``port_ready`` that meets the first rising ``spi_sclk`` edge inside the setup window of ``frame_refused``: the flop can then resolve late and release the frame logic after that edge. A synchronizer on ``spi_sclk`` would release only after two edges of the first frame, because the clock runs only inside frames. The release is timed as recovery against the first rising ``spi_sclk`` edge. The request toggle and its held data are reset by ``rst_n`` only, so a frame cut short leaves both sides of the handshake in step.

Engine reset and ADC reset behave as given under *Resets* in the interface specification. For an ADC reset, ``hh_regs`` stops the pops, holds the FIFO read sides in reset and asserts the ADC domain reset through ``u_adc_reset_sync``. It releases the read sides only when a synchronized flag shows the write sides out of reset with their pointers at zero. The soft reset is masked in test mode.

Test and scan
-------------

Every flop is a scan flop (``sg13g2_sdfrbp_1`` and its variants), and every clock gate is ``sg13g2_slgcp_1`` with its scan enable on ``scan_en``. The tester's supply cannot take every flop switching on one edge, so in shift the flops form three groups clocked 0, one delay line and two delay lines after the root. Each group holds two of the six chains.

===== ===== ============== ============= ===============
Chain Group Clock          Scan input    Scan output
===== ===== ============== ============= ===============
0     0     ``clk_group0`` ``adc_d0[0]`` ``scan_out[0]``
1     0     ``clk_group0`` ``adc_d1[0]`` ``scan_out[1]``
2     1     ``clk_group1`` ``adc_d2[0]`` ``scan_out[2]``
3     1     ``clk_group1`` ``adc_d3[0]`` ``scan_out[3]``
4     2     ``clk_group2`` ``adc_d0[1]`` ``scan_out[4]``
5     2     ``clk_group2`` ``adc_d2[1]`` ``scan_out[5]``
===== ===== ============== ============= ===============

The chains follow these rules:

* No chain leaves its group, so the shift offset never appears on a chain path.
* Each group holds a third of the flops within one, and the two chains of a group differ by at most one flop. No group comes near the 40% limit.
* The groups follow the data flow. The RTL clocks capture, the FIFO read sides and the measurement path from group 0, correction and error terms from group 1, and trace and host port from group 2. Scan insertion then moves the flops at each boundary to the neighbouring group's clock until the counts are equal. In ``func`` and ``capture`` the three group clocks are one balanced clock, so the move changes nothing there.
* Negative-edge flops (ADC capture, SPI output) head their chains.
* SRAMs take ``test_mode`` into their enable, so they are idle in test modes and their pin checks drop out through the Liberty conditions.

The kit's scan flops check D, and its clock gates check GATE, whatever the scan enable. In shift every functional path from one group into another would be a hold path of 3 to 17 ns, which no repair can close without breaking ``func`` setup. The shift constraints therefore declare false paths from each group's clock to the D and GATE pins of the other groups, because ``scan_en`` high selects the scan input and opens every gate. Chain paths stay timed. Every mode holds ``scan_en`` by case analysis, so its own network is timed in a view of its own (see Delay lines). The scan shift simulation, run with random data on every functional input, is the check behind this exception.

Delay lines
~~~~~~~~~~~

Each ``hh_delay_line`` is an ``sg13g2_and2_1`` gate, enabled only in shift, followed by 14 ``sg13g2_dlygate4sd3_1`` cells. Group 1 takes the root through one line and group 2 through two. The figures come from the kit Liberty, with each cell driving the next plus 2 fF of wire. We assume 14 cells, and the shift-mode STA of the placed line will confirm the count.

============================= ==================== ====================
Quantity                      Fast (1.32 V, -40 C) Slow (1.08 V, 125 C)
============================= ==================== ====================
one cell, rise / fall         0.249 / 0.254 ns     0.576 / 0.607 ns
one line, rise                3.48 to 3.58 ns      7.97 to 8.24 ns
one line, fall                3.54 to 3.64 ns      8.41 to 8.65 ns
one line with 5% early derate 3.31 ns              7.57 ns
group 1 offset                3.5 to 3.6 ns        8.0 to 8.7 ns
group 2 offset                7.0 to 7.3 ns        15.9 to 17.3 ns
============================= ==================== ====================

The cells slow down 2.3 times from fast to slow. Thirteen cells would give 3.07 ns at fast after the early derate, too close to the 3 ns minimum, so we use fourteen.

Each group mux is a plain ``sg13g2_mux2_1`` whose select follows ``scan_en``. The tester must hold ``clk`` low for at least 25 ns before ``scan_en`` changes. Group 2's last falling edge reaches its mux at most 19.0 ns after ``clk`` falls at the pin (slow, with OCV), so the mux switches while both its inputs are low and no pulse is cut. The same margin covers the gate at the input of each line.

After a change, ``scan_en`` must reach the three group mux selects, the two line gates and the SCE pin of every scan flop and clock gate before the next rising ``clk`` edge, or a group gets a cut pulse and a second edge from its line, or a capture pulse is taken as a shift. ``constraints/scan_enable.sdc`` holds only ``test_mode``, and ``make scan-enable`` applies the tester's wait as a max delay from the pin, without clock latency, at slow with OCV. The wait needed at an SCE pin is its arrival plus its setup time, and at a select or line gate its arrival. We ask the tester for 10 ns of ``clk`` low after each change. On run route-9 the network needs 6.18 ns (scan flop SCE), 5.82 ns at the clock gates and 5.42 ns at the selects and line gates.

Scan output strobe
~~~~~~~~~~~~~~~~~~

A bit shifted out by group g reaches ``scan_out`` after the clock pad, the group mux, the clock tree, the flop and the output pad, plus the group's offset. The table takes pads, mux and flop from the kit Liberty, a 5 pF tester load on the ``sg13g2_IOPadOut4mA`` outputs, a clock tree of 0.5 ns at fast and 1.2 ns at slow with 0.1 and 0.2 ns of skew (estimate, until CTS builds the tree), and 5% OCV. Times count from the ``clk`` rise at the pin that shifts the bit out, and a time past 20 ns falls in the next cycle.

============ ================= ================= ===============
Outputs      Fast, data stable Slow, data stable Both corners
============ ================= ================= ===============
group 0      3.5 to 22.8 ns    8.0 to 26.9 ns    8.0 to 22.8 ns
group 1      7.3 to 26.1 ns    17.1 to 34.4 ns   17.1 to 26.1 ns
group 2      11.1 to 29.4 ns   26.2 to 42.0 ns   26.2 to 29.4 ns
all six pins 11.1 to 22.8 ns   26.2 to 26.9 ns   none
============ ================= ================= ===============

A single strobe for all six pins works at fast only. The tester therefore strobes each group at its own time, for example 15 ns, 21.5 ns and 27.8 ns after the shifting edge for groups 0, 1 and 2, which holds at both corners (estimate).

Floorplan
---------

The die is square and core-limited. Four rows of two 1024x64 macros fill the north of the core with the logic channels between them, and the measurement logic fills the south region between both ADC edges.

::

     N  +------------------------------------------+--+-------------+
        | Row 1: ET0 ET1, pins down (R0)           |  |  keep-out   |
        | Channel 1: ET0-3 read registers, buffer  |  +-------------+
        | Row 2: ET2 ET3, pins up (MX)             |                |
   West | Row 3: ET4 ET5, pins down (R0)           |  East strip:   |  E
  strip | Channel 2: trace, ET4-5 read registers,  |  correction    |
        | SPI and registers by the centre gap      |  engine        |
        | Row 4: TR0 TR1, pins up (MX)             |                |
        +------------------------------------------+                |
        | South region: capture, FIFOs, NCO,          +-------------+
        | window, lanes, sequencer                    | point table |
     S  +---------------------------------------------+-------------+

Core and die
~~~~~~~~~~~~

Utilization is (standard cells + macros) / (core area - keep-out area), taken at floorplan with scan flops in and before repair. The keep-out is a square of a fifth of the core side, which takes 1/25 of the core. At 53% the core side is

  C = sqrt((A_cells + A_macros) / (0.53 x 0.96))

The pad row sits 140 um inside the die edge (70 um seal-ring offset and the 70 um bond pad) and the pads are 180 um deep, so

  die = C + 2 x (320 um + ring gap)

The ring gap holds 2 um of clearance to the core, the two 10 um supply rings with 2 um between them, and 6 um to the pads, 30 um in all. The cell area in the table is that of the frozen RTL at LANES=2 (flow synthesis script, every flop counted as ``sg13g2_sdfrbp_1``, ABC buffers left out), 0.953 mm2 against the 0.80 mm2 planned. The flow computes C from it after synthesis (``flow/scripts/core_side.tcl``).

=========================== ============================== ===============================
Quantity                    Value                          Source
=========================== ============================== ===============================
1024x64 macro               784.48 x 336.46 um, 0.2639 mm2 macro LEF
512x32 macro                416.64 x 191.34 um, 0.0797 mm2 macro LEF
A_macros                    2.1913 mm2                     8 x 1024x64 + 512x32
A_cells                     0.953 mm2                      frozen RTL, synthesized, scan flops
core side C                 2,486 um (2,485.4 as placed)   first formula
keep-out side               497 um                         C / 5
utilization as placed       53.06%                         floorplan check on the placement
die side                    3,186 um (10.151 mm2)          second formula, ring gap 30 um
=========================== ============================== ===============================

Each 0.1 mm2 of cells adds about 40 um to the core side. The flow snaps the core to the row height (3.78 um) and the site width (0.48 um), which moves utilization by less than 0.2%.

The first plan put the macro rows against the keep-out with a 270 um west strip. As built, the east macros end 130 um short of the keep-out and the centre gap is 200 um, so the rows take 2 x 784.7 + 200 = 1,769 um and the west strip is 0.8 C - 1,769 - 130 um, 89 um at C = 2,485.44 um. The floorplan stops if the west strip falls under two halos (80 um).

Pad ring
~~~~~~~~

==== ====== ============== ============= ======== ===== ==========
Side Signal Core VDD / VSS IOVdd / IOVss Reserved Total Pad length
==== ====== ============== ============= ======== ===== ==========
W    15     2 / 2          1 / 1         0        21    1,680 um
S    15     2 / 2          1 / 1         0        21    1,680 um
E    9      1 / 1          1 / 1         2        15    1,200 um
N    8      1 / 1          1 / 1         2        14    1,120 um
==== ====== ============== ============= ======== ===== ==========

Each side offers die - 2 x (140 + 180) = 2,485 um of pad row between the corner cells, and the fullest side uses 1,680 um of it, so the die is set by the core. West holds ``adc_d0``, ``adc_d1`` and ``adc_clk`` (next to the south-west corner). South holds ``adc_d2``, ``adc_d3`` and ``clk``, east holds SPI, sweep, ``irq`` and ``rst_n``, and north holds ``test_mode``, ``scan_en`` and ``scan_out``. The core supply pads are spread along their sides, and on N and E they sit in the half away from the keep-out. The reserved pads are at the east end of N and the north end of E, next to the keep-out, and are left open on the core side.

Macros
~~~~~~

Macros are never rotated, so their pins (all on one long edge, Metal2) face a channel and their Metal4 supply stripes cross the Metal5 straps. In each row the east macro ends 130 um west of the keep-out and the west macro stands 200 um further west (the centre gap). Row 1 touches the north core edge, and rows 2 and 3 stand back to back, 30 um apart. Coordinates are lower-left corners, measured from the core's lower-left corner.

===== ========================================== =========== =========== ==========
Row   Macros                                     Orientation y           Pins face
===== ========================================== =========== =========== ==========
1     ``u_error_terms`` banks 0, 1 (ET0, ET1)    R0          2,143.26 um channel 1
2     ``u_error_terms`` banks 2, 3 (ET2, ET3)    MX          1,504.44 um channel 1
3     ``u_error_terms`` banks 4, 5 (ET4, ET5)    R0          1,137.78 um channel 2
4     ``u_trace`` banks 0, 1 (TR0, TR1)          MX          548.10 um   channel 2
table ``u_point_table`` bank, at x = 2,068.80 um MX          0           east strip
===== ========================================== =========== =========== ==========

The west macros stand at x = 89.04 um and the east macros at x = 1,073.52 um, in the core of 2,485.44 um as placed (run route-3).

Every macro has a 40 um halo. The row stack is 4 x 336.46 + 300 + 30 + 250 = 1,926 um, which leaves 548 um for the south region in the 2,486 um core. Signals cross macros on Metal5 only, which runs east-west, so every north-south route between channels passes the centre gap or a side strip. The lane results, the terms and the corrected values reach the correction engine east-west along the channels and the south region. The term write data, addresses and enables of ET0-3 come from channel 2 and cross rows 2 and 3 in the centre gap, and the RTL has no register at that crossing.

Regions
~~~~~~~

The first table held estimates by unit at LANES=4. The placed figures below come from runs route-3 and route-4 (``make region-density``, rows area as placeable area), with route-1 and closure trial 3 for comparison. The correction engine alone is 0.458 mm2 of cells, against the 0.255 mm2 estimated for the whole east strip, because its four 28x28 multipliers grew with the scan flops and the repair.

============ ====================== ================ ================ ================ ================ ================
Region       Placeable rows         Cells, estimate  Cells, route-1   Cells, trial 3   Cells, route-3   Cells, route-4
============ ====================== ================ ================ ================ ================ ================
west strip   0.157 mm2              0.050 mm2        0.133 mm2 (18%)  0.006 mm2 (1%)   0.001 mm2 (0%)   0.022 mm2 (14%)
south region 0.901 mm2              0.400 mm2 (45%)  0.450 mm2 (53%)  0.374 mm2 (41%)  0.369 mm2 (41%)  0.383 mm2 (43%)
channel 2    0.311 mm2              0.040 mm2 (14%)  0.186 mm2 (65%)  0.127 mm2 (41%)  0.135 mm2 (43%)  0.135 mm2 (43%)
channel 1    0.398 mm2              0.050 mm2 (14%)  0.207 mm2 (56%)  0.039 mm2 (10%)  0.040 mm2 (10%)  0.040 mm2 (10%)
centre gap   0.164 mm2 (by rows)    0.005 mm2 (18%)  0.017 mm2 (63%)  0.025 mm2 (15%)  0.025 mm2 (15%)  0.017 mm2 (10%)
east strip   1.138 mm2              0.255 mm2        0.131 mm2 (16%)  0.528 mm2 (64%)  0.538 mm2 (47%)  0.559 mm2 (49%)
============ ====================== ================ ================ ================ ================ ================

The placeable rows are those of route-3 and route-4. The west and east strips of route-1 and trial 3 were 219 um and 497 um wide (0.480 and 0.830 mm2 of rows), so their densities are given against those.

The contents follow the data flow:

* West strip: 89 um wide. The centre gap took 100 um of the first plan's strip and the east strip 130 um. Since route-4 the channel 0 and 1 capture flops sit at its south end, inside the measurement region.
* South region: ADC capture, the FIFOs, NCO, window, lanes and sequencer, next to both ADC edges. From route-4 on they form one region for global placement (``flow/scripts/place_regions.tcl``), 1,858 x 508 um from the west core edge to the east strip and up to 40 um below the trace macros, at a density of 0.39. Left free, the settling controller's state registers had followed the register file into channel 2, and its paths to its own counters crossed row 4 (route-3). Global placement keeps every cell that is not a member out of a region, so capture and the FIFOs must be members as well.
* Channel 1: the ET0-3 read registers.
* Channel 2: the ET4-5 read registers, the trace read and write registers and the clock cluster on the centre gap.
* East strip: the whole correction engine, placed there by a region that steers global placement (``flow/scripts/place_regions.tcl``), and the point table in the south-east corner. The SPI and register flops are not held by a region, and the placer puts them near the core centre (around x = 1,400 um, y = 1,400 um in route-3, in channel 2 by the centre gap), where the registers' outputs fan out to every unit. The SPI pins then reach them over about 1,300 um, which their 9 ns input and 8 ns output budgets at 25 MHz allow.
* Centre gap: 200 um wide, for the about 180 nets (term write data, addresses and enables of ET0-3) that cross rows 2 and 3 between the channels.

Route-2 showed that at 0.64 the east strip's Metal2 is short of tracks for detailed routing (``runs/route_2.rst``). Route-3 widened the strip to 627 um, which brought it to 0.47 (``runs/route_3.rst``). A region in several boxes did not serve, because global placement takes a region's bounding box. The regions steer global placement only and are removed after it, since the tree and the repairs add buffers that belong to no region.

Power grid
~~~~~~~~~~

The grid is a ring on TopMetal1 and TopMetal2 connected to the six VDD and six VSS pads, straps on TopMetal1 (vertical) and TopMetal2 (horizontal), Metal1 followpins in the rows, and Metal5 straps across the SRAMs that join their Metal4 supply stripes. Via stacks join the followpins to every TopMetal1 strap. No grid shape below TopMetal1 enters the keep-out. The TopMetal1 and TopMetal2 straps cross it, which its rule (no Metal1 to Metal5) allows, and they can supply the monitor and clamp.

============================ ============== ======= ========================================
Layer                        Width          Pitch   Note
============================ ============== ======= ========================================
TopMetal1 and TopMetal2 ring 10 um per rail         2 um between rails, 2 um from the core
TopMetal1 straps             2.2 um         75.6 um per rail, VDD and VSS half a pitch apart
TopMetal2 straps             2.2 um         75.6 um per rail, every 20 rows
Metal5 straps                2.5 um         40 um   over the SRAMs only
Metal1 followpins            0.44 um        7.56 um per rail
============================ ============== ======= ========================================

The limit is 2% of 1.2 V per rail (24 mV) at 1.25 times peak power, fed from six core pads per rail. Static drop is linear in current, so this is 1.6% (19.2 mV) at the workload's own power. Peak power is the functional workload, a full sweep at the shortest dwell with all lanes and the correction busy. We estimated it from the cell count with the typical Liberty, assuming about 7,000 scan flops and 24,000 other cells, which together make the planned 0.80 mm2.

============ ================================================================== =====
Part         Basis                                                              Power
============ ================================================================== =====
clock        7,000 flops clocked every cycle, 39 fJ each for pin, wire and tree 28 mW
flop outputs activity 0.25, 38 fJ per toggle                                    7 mW
logic        24,000 cells, activity 0.3, 8 fJ per toggle                        6 mW
SRAM         about 9 accesses of 92 to 118 pJ per direction of 132 cycles       1 mW
total        peak at 1.2 V and 103 MHz (estimate)                               42 mW
============ ================================================================== =====

At 1.25 times 42 mW the core draws 43.8 mA per rail. In shift every flop is clocked at 50 MHz with data activity 0.5, which gives about 25 mW (estimate), so the functional case sets the grid. The shift offsets spread that current in time but leave its average.

The sheet resistances come from the technology LEF of the PDK: Metal1 0.135, Metal5 0.103, TopMetal1 0.021 and TopMetal2 0.0145 ohm/sq, with 20 ohm per cut for Via1 to Via4 and 4 ohm for TopVia1. The kit's typical extraction data are 15 to 25% lower. The straps act as a sheet of R_x = 0.0145 x 75.6 / 2.2 = 0.498 ohm/sq along TopMetal2 and R_y = 0.021 x 75.6 / 2.2 = 0.722 ohm/sq along TopMetal1, or R_mesh = sqrt(R_x R_y) = 0.600 ohm/sq. We bound the drop at 1.25 times peak by four terms, each at its worst place:

======================= ========================================================== =======
Term                    Formula                                                    Drop
======================= ========================================================== =======
mesh                    0.0737 I R_mesh (square sheet, even load, fed on its edge) 1.94 mV
spreading from the pads (I / 6) R_mesh / pi x ln((C / 2) / 35 um)                  4.98 mV
via stacks to Metal1    J x 7.56 um x 75.6 um x 20 ohm                             0.32 mV
followpins              J x 7.56 um x 0.307 ohm/um x (37.8 um)^2 / 2               0.05 mV
total                                                                              7.3 mV
======================= ========================================================== =======

I is 43.8 mA, 35 um is half the pad's core-side pin, and J is the south region's current density scaled to 65% cell density (28.4 mA/mm2). The total is 0.61% of 1.2 V against 2%, or 0.49% at the workload's own power against 1.6% (estimate), so the grid carries about three times the estimated power. Run route-8 measured 0.44% (VDD) and 0.39% (VSS) at the workload's 50.9 mW with signoff's typical models, and the project's own check 0.97% and 0.75% at 1.25 times the workload's peak window of 60.47 mW, so the peak power came out 1.4 times the 42 mW estimate and the drop still within half the limit.

* TopMetal1 is kept narrow because its via stacks block Metal2 to Metal5 under every strap. TopMetal2 has the same width, since the drop leaves room.
* The Metal5 straps take about 7% of the Metal5 tracks over the macros. Even a macro accessed on every cycle (118 pJ, 10 mA) would drop under 0.5 mV in them.
* At the LEF's DC current densities a 10 um TopMetal2 ring carries 160 mA and a TopMetal1 strap 33 mA, against 7.3 mA from one pad.
* Fill, not the grid, meets the 25% minimum density of the top metals.

Timing budgets
--------------

A logic stage at slow has (9.708 - 0.3 - 0.35) / 1.05 - 0.36 = 8.27 ns for logic and wire, after 0.3 ns uncertainty, the 0.35 ns setup of ``sg13g2_sdfrbp_1``, 5% OCV and its 0.36 ns clock-to-output. The scan flop costs 0.15 ns of setup over the plain flop.

Transitions
~~~~~~~~~~~

The kit's delay tables take input transitions at 0.019, 0.097, 0.174, 0.329, 0.641, 1.263 and 2.507 ns, and its setup tables at 0.019, 0.516, 1.263 and 2.507 ns. Above 1.263 ns every arc is read in one interval of 1.24 ns up to the tables' edge, where the delays are least exact, and a gate driving such an edge is itself slow: on route-8 the worst setup path ran through an ``sg13g2_a221oi_1`` driving 116 fF with a 2.29 ns edge. We therefore hold every edge inside the core to 1.263 ns, 13% of the 9.708 ns period (``constraints/core_limits.sdc``). The flow reads that file after every mode SDC, so each repair step works to it, with the flow's 25% slew margin on top (0.95 ns). The sign-off modes keep the Liberty limits, since ``signoff`` would hold every pin to an SDC limit, and the bond pads of the output pads carry the board's 5 pF edge (5.4 ns at slow), which it does not take as listed pad pins.

SRAM read
~~~~~~~~~

Every SRAM read is captured by a register row along the macro's pin edge, with no logic in between.

=================================================================== ========
Item                                                                Slow
=================================================================== ========
period                                                              9.708 ns
access, slow Liberty of the 1024x64 at 0.35 ns clock slew and 34 fF -7.45 ns
OCV of 5% on the access                                             -0.37 ns
uncertainty                                                         -0.30 ns
setup of ``sg13g2_sdfrbp_1``                                        -0.35 ns
left for the wire from pin to register and for clock skew           1.24 ns
=================================================================== ========

The access ranges from 7.27 to 7.58 ns over the Liberty table, so the clock slew at the macros must stay under 0.35 ns. The 512x32 takes 6.55 ns under the same conditions and leaves 2.2 ns.

Accumulators
~~~~~~~~~~~~

Each accumulator adds one product per cycle. The loop is split into two 24-bit halves with a registered carry, and the upper half adds one cycle after the lower one, so the sum is complete one cycle after the last product. A 24-bit ripple carry through ``sg13g2_a21o_1`` (0.22 to 0.25 ns per bit at slow), with its input and sum gates and the clear mux, takes about 6.7 ns against 8.27 ns. A 48-bit ripple would take about 12.5 ns. The split therefore closes whatever adder synthesis builds.

Multiplier
~~~~~~~~~~

The correction engine's complex multiplier has four radix-4 Booth arrays of 28 x 28 bits in three stages. A carry-save level costs about 0.45 ns at slow (two ``sg13g2_xor2_1``), and a prefix level about 0.25 ns.

===== ============================================================= ===============
Stage Contents                                                      Slow (estimate)
===== ============================================================= ===============
1     Booth select, 15 rows to 4 in three carry-save levels         2.5 ns
2     rows of two products, 8 to 2 in four carry-save levels        1.8 ns
3     57-bit carry-propagate add, Kogge-Stone (``hh_prefix_adder``) 2.3 ns
===== ============================================================= ===============

Every stage leaves more than 5 ns of the 8.27 ns, which covers the wire between the operand registers and the arrays in the east strip.

ADC inputs
~~~~~~~~~~

Bits 6:0 are launched by the rising edge of ``adc_clk`` and captured on its falling edge, and bits 13:7 the other way round. Data is valid from 4.5 ns after each edge until 1.0 ns after the next, against ``adc_clk`` at its pin. The table uses the ``sg13g2_IOPadIn`` delays at 0.5 ns input slew (0.05 to 0.13 ns rising, 0.49 to 0.82 ns falling), 5% OCV, and an ADC clock tree of 0.45 ns at fast and 1.0 ns at slow (estimate).

======================= =========== ========== =========== ==========
Capture                 Setup, slow Hold, slow Setup, fast Hold, fast
======================= =========== ========== =========== ==========
falling edge (bits 6:0) 5.7 ns      -0.69 ns   5.4 ns      0.07 ns
rising edge (bits 13:7) 5.0 ns      0.13 ns    5.0 ns      0.57 ns
======================= =========== ========== =========== ==========

The falling-edge capture misses hold at slow, because a falling clock edge takes 0.7 ns longer through the input pad than a rising data edge. Hold repair adds about 0.7 ns on those data inputs and leaves more than 4.5 ns of setup. Keeping the capture flops at their pads and the ADC clock tree short keeps that repair small.

SPI
~~~

The SPI inputs change 9 ns after the falling edge of ``spi_sclk`` and are sampled on the rising edge. ``spi_miso`` leaves on the falling edge and must be valid 8 ns before the rising edge, with a 40 ns period. The table uses the pad delays above, an SPI clock tree of 0.6 ns at slow (estimate) and the load on ``spi_miso`` as shown.

====================================== =======
Check                                  Slack
====================================== =======
``spi_mosi`` setup, slow               10.1 ns
``spi_cs_n`` release, recovery at slow 9.6 ns
``spi_miso`` output, 5 pF, slow        4.1 ns
``spi_miso`` output, 10 pF, slow       0.6 ns
``spi_mosi`` hold, fast                28.7 ns
====================================== =======

The 4 mA output pad sets the limit. A host load above 10 pF on ``spi_miso`` needs a slower SPI clock.

Settle latency
~~~~~~~~~~~~~~

The settle latency runs from the core taking a block's last set to its taking the first dwell set, with a limit of 8 cycles. The dwell starts with the next set and no set is discarded, so the latency is one set interval, 2 or 3 cycles, at both lane counts. This holds as long as the settling decision is registered before the set after the block reaches the window stage. The next set is popped at least two cycles after the block's last set and reaches the window stage four cycles after its pop, so the decision must be registered within six cycles of the block's last pop.

Write latency
~~~~~~~~~~~~~

Both corrected values of a direction are written within 120 cycles of the core taking the dwell's last set. Dwell ends are at least 64 sets (132 cycles) apart, so one engine keeps up. The testbench measures the total (FIGURE ``write_latency_cycles``), and the budget splits it as follows.

=================================================== =========
Section                                             Budget
=================================================== =========
last set through window and both accumulator halves 8 cycles
lane normalize and hand-over to the engine          12 cycles
correction, from its start to the trace write       90 cycles
reserve                                             10 cycles
=================================================== =========

The correction's longest dependency chain is seven multiplies, three adds or subtracts and one reciprocal (steps 1, 4, 6, 7, 8, 9, 11, 12, 13, 15 and 16 under *Correction* in the interface specification). A multiply takes 6 cycles (three multiplier stages, normalize and write-back), an add or subtract 5, and the reciprocal 24 including its two multiplies, so the chain takes 81 cycles. The other multiplies start in the gaps of the chain.

Power
-----

Release 1.0.1 draws 51.08 mW on the bench's workload run (``signoff`` power, typical Liberty). Its split by kind, unit and part of the clock network is in ``runs/power_route8.rst``: the clock network takes 24.6 mW, of which 11.2 mW is 1,213 leaf buffers that the tree builder made ``sg13g2_buf_16``, and a third of the sequential power goes to registers that are clocked on every cycle while they hold. The changes below follow those tables. Each saving is estimated from route-8's per-instance power, scaled by the share of cycles on which the registers are still clocked or by the ratio of the cells' internal energy, and is an estimate until a whole run measures it.

========================================================= ==================================================== =========
Change                                                    Basis in route-8's tables                            Saving
========================================================= ==================================================== =========
leaf buffers ``sg13g2_buf_8`` in place of ``buf_16``      8.19 mW internal power of the leaves, times 0.5       4.1 mW
balance to the groups' latest leaf, test branches by mean 4.40 mW in 481 balance buffers, 414 on trial T12      0.6 mW
capture rows of the 8 SRAM reads clocked after a read     2.10 mW in 512 flops and 1.47 mW in their 73 leaves   3.6 mW
engine stages clocked while an issue passes               10.0 mW in 1,421 flops and 185 leaves, 2.9% left      9.7 mW
lane accumulators behind a clock gate                     2.29 mW in 388 flops and 30 leaves, 11.4% left        2.0 mW
lane window stages loaded for taken sets                  2.62 mW in 340 flops and 33 leaves, 11.4% left        2.3 mW
SRAM read enable low in idle cycles                       0.436 pJ a cycle in each of 9 macros, 99.7% idle      0.4 mW
========================================================= ==================================================== =========

The savings overlap where a leaf buffer both shrinks and sits behind a new clock gate (321 leaves, about 1.1 mW), so together they come to about 21 mW, and the chip to about 30 mW against the target of 45.97 mW. Trial power-1, with ``buf_4`` leaves and 299 balance buffers, measured 23.0 mW on its repaired database (``runs/power_1.rst``). The engine's stages are clocked on 16 issues of every correction, 2.9% of the workload's cycles. The lane changes save power outside the dwell only, so the peak window that sizes the grid falls less than the average. The transition limit of 1.263 ns and the new hold buffers add cells, which the estimate leaves out.

Every RTL change keeps the specification's function: the registers load in every cycle in which a later stage reads them, and only there, and the SRAMs see the same reads and writes. The locked bench passes unchanged, and the review is in ``doc/design_review.rst`` (P1 to P4). The lane mixer and its delay line (256 flops, changing on 46% of the cycles) are left as they are, because the block sums take the mixer output whenever a set arrives and the delay line reaches the window stage before the take is decided.

Estimates
---------

The figures below rest on the planned cell area or on assumed loads and trees, and each is replaced as shown.

===================================== =====================================================================
Estimate                              Replaced by
===================================== =====================================================================
cell area, core and die side          done: 0.953 mm2, core 2,486 um, die 3,186 um (frozen RTL)
region cell areas and densities       done: density by region from route-3 on, the same on route-8 (table above)
7,000 flops, chain lengths            done: 7,641 scan flops, chains of 1,273 or 1,274 (route-8)
peak power 42 mW, IR bound            done: func 0.97% and 0.75% at 1.25 x the 60.47 mW peak window, shift 0.88% and 0.72% at 93.90 mW (route-8, estimates)
delay line offsets, strobe table      done for the offsets: 3.80 and 3.64 ns at fast, 8.55 and 8.43 ns at slow (route-8)
ADC and SPI slacks                    done: ``func`` STA of route-8 meets every port budget (``signoff`` slack)
multiplier stage delays               done: ``func`` setup met on route-8 (+0.015 ns)
write latency split                   done: FIGURE ``write_latency_cycles`` 100 (route-8 bench)
===================================== =====================================================================
