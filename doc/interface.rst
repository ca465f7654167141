Hammerhead-IFR interface
========================

Hammerhead-IFR measures four IF receivers of a two-port vector network analyzer and writes error-corrected S-parameters to an on-chip trace. A host sets it up and reads the trace over SPI. A frequency synthesizer steps the stimulus through a four-phase handshake. This page gives what is seen at the pins and in the registers, and the arithmetic that the reference model reproduces bit for bit.

Pins
----

All signal pins are 3.3 V pads. The core runs from ``clk`` at 103 MHz (9.708 ns).

============== ===== ======================================================================
Pin            Dir   Function
============== ===== ======================================================================
clk            in    core clock, 103 MHz
rst_n          in    chip reset, active low, asynchronous
adc_clk        in    ADC clock, 50 MHz, forwarded with the ADC data
adc_d0[6:0]    in    receiver a1 data, two halves per ``adc_clk`` cycle
adc_d1[6:0]    in    receiver b1 data
adc_d2[6:0]    in    receiver a2 data
adc_d3[6:0]    in    receiver b2 data
spi_sclk       in    SPI clock, up to 25 MHz, runs only inside a frame
spi_cs_n       in    SPI chip select, active low
spi_mosi       in    SPI data in
spi_miso       out   SPI data out
sweep_step     out   synthesizer step request
sweep_dir      out   direction of the requested step (0 forward, 1 reverse)
sweep_lock     in    synthesizer lock, asynchronous level
irq            out   interrupt, active high level
test_mode      in    test mode, held low in normal operation
scan_en        in    scan shift enable, held low in normal operation
scan_out[5:0]  out   scan chain outputs, low in normal operation
============== ===== ======================================================================

Receivers a1 and b1 are the reference and reflected waves at port 1, and a2 and b2 those at port 2.

In test mode the scan inputs of chains 0 to 5 are ``adc_d0[0]``, ``adc_d1[0]``, ``adc_d2[0]``, ``adc_d3[0]``, ``adc_d0[1]`` and ``adc_d2[1]``.

ADC bus
~~~~~~~

Each receiver sends one 14-bit two's-complement sample per ``adc_clk`` cycle on seven pins. Bits 6:0 are launched by a rising edge and bits 13:7 by the following falling edge. Data is valid from 4.5 ns after each edge until 1.0 ns after the next one. The four receivers are sampled together, so each ``adc_clk`` cycle delivers one sample set.

A sample set that finds any of the four FIFOs full is dropped from all four, so the receivers stay aligned. It is counted in LOST, and the event ``fifo_overflow`` is raised. With ``adc_clk`` at 50 MHz and ``clk`` at 103 MHz no set is lost. The core takes at most one set every two ``clk`` cycles, so sets are lost only when ``adc_clk`` runs faster than half of ``clk``. Each loss crosses to the core as a toggle, so LOST is exact while ``adc_clk`` is slower than ``clk``, and undercounts beyond that.

Reset
~~~~~

``rst_n`` resets every register and every domain. The memories keep their contents. The host must wait at least 200 ns after ``rst_n`` rises before it lowers ``spi_cs_n``. A frame that starts while ``rst_n`` is low, or within 120 ns after it rises, is ignored whole. One that starts between 120 and 200 ns after the rise is either taken or ignored whole, depending on when the core's reset synchronizer releases. A frame in progress when ``rst_n`` falls is cut there, and nothing of it is taken after the rise.

SPI
---

The port is SPI mode 0. ``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and ``spi_miso`` changes on the falling edge. Bits go most significant first. Every frame starts with a command byte: bit 7 is set for a read, and bits 6:0 give the register address.

* A write frame carries four data bytes after the command. The register is written when the 40th bit arrives. A frame that ends earlier writes nothing, and bits after the 40th are ignored.
* A read frame carries a dummy byte after the command, then four data bytes. ``spi_miso`` is low during the command and the dummy byte. The register is read once, at the end of the command byte, and any side effect of the read (address increment, staging) happens then, even if the frame is later cut short.
* ``spi_miso`` is low outside read data.
* Raising ``spi_cs_n`` at any time ends the frame. The next frame starts cleanly, and a request already passed to the core completes.

Registers
---------

Registers are 32 bits wide. Unlisted addresses read as zero and ignore writes. Fields not listed read as zero.

======= ============== ================ ====================================================================
Address Name           Access           Fields
======= ============== ================ ====================================================================
0x00    ID             R                0x4848_0001
0x01    CONFIG         RW               [2:0] ``if_index``, [15:8] ``settle_limit``, [31:16] ``lock_timeout``
0x02    SWEEP          RW               [8:0] ``first_point``, [24:16] ``last_point``
0x03    COMMAND        W, reads as zero [0] start, [1] stop, [2] engine reset, [3] ADC reset
0x04    STATUS         R                [0] busy, [1] ADC reset in progress, [24:16] current point, [25] current direction
0x05    EVENTS         R/W1C            [9:0] error events, [16] sweep done
0x06    IRQ_ENABLE     RW               [9:0] and [16], as EVENTS
0x07    LOST           R/WC             [15:0] lost sample sets, saturating; any write clears it
0x08    LATENCY        R/WC             [7:0] worst settle latency, [15:8] worst write latency, in ``clk`` cycles, saturating at 255; any write clears it
0x10    TABLE_ADDR     RW               [8:0] point
0x11    TABLE_DATA     RW               point table entry at TABLE_ADDR; each access then increments TABLE_ADDR
0x12    TERM_ADDR      RW               [8:0] point, [9] direction, [12:10] term (0 to 5)
0x13    TERM_DATA_HI   RW               bits 63:32 of a term word
0x14    TERM_DATA_LO   RW               bits 31:0 of a term word; a write stores the word, a read fetches it
0x15    TRACE_ADDR     RW               [1:0] slot, [10:2] point
0x16    TRACE_DATA_LO  R                bits 31:0 of a trace word; a read fetches it and increments TRACE_ADDR
0x17    TRACE_DATA_HI  R                bits 63:32 of the word fetched by the last TRACE_DATA_LO read
======= ============== ================ ====================================================================

Reset values are: CONFIG 0xFFFF_1001 (``if_index`` 1, ``settle_limit`` 16, ``lock_timeout`` 0xFFFF), SWEEP 0x01FF_0000 (points 0 to 511), IRQ_ENABLE 0, all others 0.

* ``if_index`` k selects the IF, k times fs/16 (fs is the ``adc_clk`` rate), for k from 1 to 7. A CONFIG write with k = 0 is refused: CONFIG keeps its value and the event ``refused_config`` is raised.
* ``settle_limit`` is the largest number of settling blocks in one attempt. Values 0 and 1 act as 2.
* ``lock_timeout`` sets each handshake wait to (``lock_timeout`` + 1) x 256 ``clk`` cycles.
* COMMAND bits act once per write. Start begins a sweep when none runs and is ignored otherwise. Stop ends a running sweep at once. After a stop, a direction whose dwell has ended is still written to the trace within 120 cycles, although busy clears at once, and ``sweep_done`` is not raised. Engine reset and ADC reset are described under Resets below. A write with several bits set acts in the order ADC reset, engine reset, stop, start.
* TERM_DATA_HI is a staging register. A TERM_DATA_LO write stores {TERM_DATA_HI, data} at TERM_ADDR in one cycle. A TERM_DATA_LO read fetches the word at TERM_ADDR, returns bits 31:0 and loads bits 63:32 into TERM_DATA_HI. TERM_ADDR does not increment. A term index of 6 or 7 selects no memory: a TERM_DATA_LO write stores nothing, and a read returns zero and leaves TERM_DATA_HI unchanged.
* A TRACE_DATA_LO read fetches the word at TRACE_ADDR, returns bits 31:0, keeps bits 63:32 for TRACE_DATA_HI, and then increments TRACE_ADDR (slot first, then point, wrapping from point 511 slot 3 to 0).
* STATUS current point and direction are those of the exchange in progress, or of the last one. An exchange is in progress from step 1 of the handshake, so they change when the wait for ``sweep_lock`` low begins.

While a sweep runs (busy set), writes to CONFIG, SWEEP, TABLE_DATA and TERM_DATA_LO, and reads of TABLE_DATA and TERM_DATA_LO, are refused. A refused write changes nothing, a refused read returns zero, neither increments an address, and the event ``refused_access`` is raised. Such a write raises ``refused_access`` only, whatever it carries, so a CONFIG write with ``if_index`` 0 or a TABLE_DATA write with an invalid dwell raises neither ``refused_config`` nor ``refused_dwell``. TABLE_ADDR, TERM_ADDR, TERM_DATA_HI and the trace registers stay open during a sweep.

Point table
~~~~~~~~~~~

======= ============ ===========================================================
Bits    Field        Meaning
======= ============ ===========================================================
15:0    dwell        dwell length in sample sets, a multiple of 16, at least 32
29:16   threshold    settling threshold, in mixer output units (see Settling)
30      forward      measure the forward direction
31      reverse      measure the reverse direction
======= ============ ===========================================================

A TABLE_DATA write whose dwell is under 32 or not a multiple of 16 is refused: the entry is not written, TABLE_ADDR does not increment, and the event ``refused_dwell`` is raised. A point with neither direction set is skipped without an exchange.

Events and interrupt
~~~~~~~~~~~~~~~~~~~~

Each event sets its EVENTS bit, which stays set until the host writes a one to it. ``irq`` is high while any EVENTS bit is set whose IRQ_ENABLE bit is set.

=== ================= ===============================================================
Bit Event             Raised when
=== ================= ===============================================================
0   settle_limit      a direction did not settle within ``settle_limit`` blocks
1   lock_lost_settle  ``sweep_lock`` fell during settling
2   lock_lost_dwell   ``sweep_lock`` fell during the dwell
3   lock_timeout      a handshake wait ran out; the sweep ends
4   refused_access    a write or read was refused during a sweep
5   refused_dwell     a point table write carried an invalid dwell
6   refused_config    a CONFIG write carried ``if_index`` 0
7   fifo_overflow     a sample set was lost
8   adc_reset_point   an ADC reset abandoned a direction in progress
9   correction_flag   a corrected value was written as a flag code
16  sweep_done        a sweep ran to its last point and every value it measured is in the trace
=== ================= ===============================================================

Sweep
-----

A start command runs the points from ``first_point`` to ``last_point`` in order. A start with ``first_point`` greater than ``last_point`` measures nothing and raises ``sweep_done`` at once. Busy stays set, and ``sweep_done`` waits, until the last direction's values are written to the trace, so the host can read the whole trace as soon as it sees the event. A start while busy is set is ignored. For each point the forward direction comes first if selected, then the reverse direction. Each selected direction is one exchange with the synthesizer, and each rise of ``sweep_step`` asks the synthesizer for the next entry of its frequency list. The synthesizer list therefore holds one entry per selected direction, and ``sweep_dir`` tells it which port drives the stimulus.

Handshake
~~~~~~~~~

``sweep_step`` and ``sweep_lock`` form a four-phase handshake, with ``sweep_lock`` as the acknowledge.

1. The chip waits until ``sweep_lock`` is low.
2. It sets ``sweep_dir``, and one ``clk`` cycle later raises ``sweep_step``.
3. The synthesizer tunes and raises ``sweep_lock`` once it is locked at the new frequency. The chip waits for that rise.
4. The chip settles and measures (below), then lowers ``sweep_step`` after the last dwell sample.
5. The synthesizer lowers ``sweep_lock`` in answer. The next exchange begins at step 1.

``sweep_dir`` changes only while ``sweep_step`` and the synchronized ``sweep_lock`` are both low. ``sweep_lock`` passes a two-flop synchronizer at its pad, so the chip sees a change within three ``clk`` cycles. A ``sweep_lock`` level that lasts less than one ``clk`` cycle may be missed. Each wait in steps 1 and 3 ends with the event ``lock_timeout`` after the time set by ``lock_timeout``: the sweep then ends, ``sweep_step`` falls and busy clears, and no trace slot is written for that direction.

If ``sweep_lock`` falls while ``sweep_step`` is high and settling runs, the chip raises ``lock_lost_settle``, waits for ``sweep_lock`` to rise again (with the time-out) and starts settling afresh. If it falls during the dwell, the chip raises ``lock_lost_dwell``, writes the flag code for a lost lock into both trace slots of the direction, lowers ``sweep_step`` and goes on.

Settling
~~~~~~~~

Settling starts with the first sample set that the core takes after it sees ``sweep_lock`` high. It runs in blocks of 16 consecutive sets. For every receiver the mixer outputs (I and Q, see Arithmetic) are summed over each block. From the second block on, the direction is settled at the end of a block when, for all four receivers, the I sum and the Q sum each differ from those of the previous block by at most the point's threshold. If ``settle_limit`` blocks pass without that, the chip raises ``settle_limit``, writes the flag code for settling into both trace slots of the direction, lowers ``sweep_step`` and goes on.

The IF is restricted to multiples of fs/16, so each block spans whole periods of the IF, of its image at twice the IF and of the tone that an ADC offset makes at the IF. A steady input then gives equal block sums.

Dwell
~~~~~

The dwell starts with the sample set that follows the last set of the settled block, and lasts ``dwell`` sets. No set is discarded between the two, so the settle latency (from the core taking the block's last set to its taking the first dwell set) is one set interval (two or three ``clk`` cycles with ``adc_clk`` at 50 MHz). LATENCY keeps the worst settle latency.

At the end of the dwell the chip lowers ``sweep_step`` and corrects the direction. Both corrected values of the direction are written to the trace within 120 ``clk`` cycles of the core taking the dwell's last set. LATENCY keeps the worst write latency, counted between those two cycles.

Dwells of at least 32 sets and two settling blocks place dwell ends at least 64 sets (about 132 ``clk`` cycles) apart, so one correction is always finished before the next dwell ends.

Trace
~~~~~

Slot s of point p is at TRACE_ADDR {p, s}. The slots hold S11 (0), S21 (1), S22 (2) and S12 (3). The forward direction writes slots 0 and 1, and the reverse direction slots 2 and 3, in one cycle. A direction that is not measured leaves its slots unchanged.

Arithmetic
----------

Every quantity below is an integer. ``>>>`` is an arithmetic right shift (rounding towards minus infinity).

Mixer
~~~~~

The NCO phase is a 32-bit accumulator. It is cleared when the core's FIFO read side leaves reset (after ``rst_n`` and after an ADC reset), and it advances by k x 2^28 after every sample set the core takes, whether or not the set is used. The first set after the clear uses phase 0, and the set taken with phase P uses table index j = P[31:28], with

========= ====== ====== ====== ====== ====== ====== ====== ======
j         0      1      2      3      4      5      6      7
========= ====== ====== ====== ====== ====== ====== ====== ======
C[j]      32767  30273  23170  12539  0      -12539 -23170 -30273
S[j]      0      12539  23170  30273  32767  30273  23170  12539
========= ====== ====== ====== ====== ====== ====== ====== ======

and C[j + 8] = -C[j], S[j + 8] = -S[j]. These are 32767 cos(2 pi j / 16) and 32767 sin(2 pi j / 16) rounded to the nearest integer.

For a sample x of a receiver, the mixer outputs are ``mi = (x * C[j]) >>> 13`` and ``mq = (x * (-S[j])) >>> 13``, both 16-bit signed.

Window and accumulation
~~~~~~~~~~~~~~~~~~~~~~~

For a dwell of D sets, set n (n = 0 to D - 1) is weighted by w[n]:

* w[n] = R[n] for n < 16,
* w[n] = 32768 for 16 <= n < D - 16,
* w[n] = 32768 - R[n - (D - 16)] for n >= D - 16,

with the raised-cosine ramp R[n] = round(32768 (1 - cos(pi (n + 1) / 17)) / 2):

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
279   1106  2454  4276  6510  9081  11900 14872 17896 20868 23687 26258 28492 30314 31662 32489
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The window is a rectangle of D - 16 sets smoothed by a 17-tap kernel, and D - 16 is a multiple of 16. Its spectrum is therefore zero at every multiple of fs/16 but zero frequency, so neither the image at twice the IF nor an ADC offset leaks into the accumulations. The mixer's rounding still adds a small constant of a few units to the block sums.

Each receiver has two 48-bit accumulators, AI = sum of mi[n] * w[n] and AQ = sum of mq[n] * w[n] over the dwell. The sums cannot overflow: each term is below 2^30 in magnitude and D is below 2^16.

Block floating point
~~~~~~~~~~~~~~~~~~~~

A complex value is two 28-bit signed mantissas and an exponent: (mi + j mq) x 2^e. As a 64-bit word, bits 63:36 hold mi, bits 35:8 hold mq and bits 7:0 hold e (two's complement, -127 to 127). Zero is (0, 0, 0). The exponent -128 marks a flag code instead of a value:

=========== ==========================================================
mi (e=-128) Meaning
=========== ==========================================================
1           zero reference: the reference wave or the correction denominator is zero
2           overflow: the result exponent is above 127
3           the direction did not settle
4           the lock was lost during the dwell
=========== ==========================================================

In flag codes mq is zero.

``normalize(I, Q, E)`` turns two integers of any width and an exponent into a value:

1. If I = Q = 0 the result is zero.
2. Let L be the larger of the bit lengths of I and Q, where the bit length of v is that of v for v >= 0 and of -v - 1 for v < 0. Let s = L - 27.
3. If s <= 0, the mantissas are I x 2^-s and Q x 2^-s, and e = E + s.
4. If s > 0, the mantissas are (I + 2^(s-1)) >>> s and (Q + 2^(s-1)) >>> s (round half up), and e = E + s. If either mantissa comes to 2^27, s is increased by one and step 4 is repeated on the original I and Q.

A normalized value thus has both mantissas in [-2^27, 2^27 - 1], and the larger magnitude is at least 2^26. Note that (-2^26, 0, e) normalizes again to (-2^27, 0, e - 1), so an operation that passes an operand through unchanged must not normalize it.

At the end of the dwell each receiver's accumulations become ``normalize(AI, AQ, 0)``.

Operations
~~~~~~~~~~

The correction engine uses five operations. Exponents inside the engine are 12-bit signed and cannot overflow.

* ``mul(x, y)``: zero if either is zero, else ``normalize(xi yi - xq yq, xi yq + xq yi, ex + ey)``.
* ``add(x, y)``: x if y is zero, y if x is zero. Otherwise let E = max(ex, ey), shift each operand's mantissas right by E minus its exponent (``>>>``), add, and ``normalize`` with exponent E.
* ``sub(x, y)``: as ``add`` with the mantissas of y negated exactly before the shift (x if y is zero; y negated and normalized if x is zero).
* ``conj(x)``: (xi, -xq, ex), with -xq computed exactly.
* ``recip(x)``: for non-zero x, let (m, 0, e) = ``normalize(xi^2 + xq^2, 0, 2 ex)``, q = floor(2^53 / m), r = ``normalize(q, 0, -53 - e)``, and the result is ``mul(conj(x), r)``. The engine finds q by Newton-Raphson iteration followed by an exact remainder correction.

ONE is (2^26, 0, -26).

Correction
~~~~~~~~~~

Each direction has six error terms, stored as values at TERM_ADDR {direction, point} with term index 0 to 5: directivity ED, source match ES, reflection tracking ER, isolation EX, load match EL and transmission tracking ET. The forward direction uses the reference a = a1, the reflected wave br = b1 and the transmitted wave bt = b2, and writes S11 and S21. The reverse direction uses a = a2, br = b2 and bt = b1, and writes S22 and S12.

The correction is the one-path two-port model with the device taken as symmetric for the load match:

  S11 = d / (ER + ES d), S21 = t ER (1 - EL S11) / (ET (ER + ES d)), where d = br/a - ED and t = bt/a - EX.

Multiplying through by a leaves a single reciprocal. The engine computes, in this data order (a value is zero when both its mantissas are zero, whatever its exponent):

===== ==================== ===== ======================
Step  Operation            Step  Operation
===== ==================== ===== ======================
1     u1 = mul(ED, a)      9     R = recip(G)
2     u2 = mul(EX, a)      10    u5 = mul(D, ET)
3     u3 = mul(ER, a)      11    S11 = mul(u5, R)
4     D = sub(br, u1)      12    u6 = mul(EL, S11)
5     T = sub(bt, u2)      13    W = sub(ONE, u6)
6     u4 = mul(ES, D)      14    u7 = mul(T, ER)
7     N = add(u3, u4)      15    u8 = mul(u7, W)
8     G = mul(ET, N)       16    S21 = mul(u8, R)
===== ==================== ===== ======================

Independent steps may run in any order, since each result depends only on its operands. If a is zero, or G is zero, both results are the zero-reference flag code. Intermediate values, S11 among them, keep the engine's exponent, and only the two written words are checked for range: a word with an exponent above 127 is written as the overflow flag code, and one below -127 as zero. The event ``correction_flag`` is raised whenever the zero-reference or overflow code is written. Host-written terms are taken as values even with the exponent -128.

The six terms of a direction are read from the term memories during its dwell and latched into the engine when its correction starts, so the next direction's read cannot change terms in use.

Requests that meet
------------------

=============================================== ====================================================================
Case                                            Outcome
=============================================== ====================================================================
Host write to CONFIG, SWEEP, table or terms     refused with ``refused_access``; nothing changes
during a sweep
Host read of table or terms during a sweep      refused with ``refused_access``; reads zero
Trace read in the cycle of a correction write   the write goes first; the read follows in the next cycle and
                                                returns the memory contents then, new data if the address is
                                                the same. The read always completes within the dummy byte.
Trace read of a point still being measured      returns the old contents of its slots
Start while a sweep runs                        ignored
Frame cut short                                 a write is not done; a read's side effects stand
``rst_n`` alone                                 every register, the sweep and the FIFOs reset; memories keep data
ADC reset alone                                 see Resets
Engine reset alone                              see Resets
``spi_cs_n`` high during a frame                ends the frame only; a request already passed completes
Event raised in the cycle of a W1C write that   the bit stays set
clears it
=============================================== ====================================================================

Resets
~~~~~~

Engine reset stops the sweep at once: ``sweep_step`` falls, busy clears, and the sequencer, the lane accumulators and the correction engine return to idle. Registers, EVENTS, memories, FIFOs and the NCO keep their state. A correction in progress is abandoned and writes nothing.

ADC reset resets the ADC clock domain and the FIFOs on both sides. The core stops taking sample sets and holds the FIFO read side in reset, resets the ADC domain, and releases the read side only after a synchronized flag shows the write side out of reset with its pointer at zero. STATUS bit 1 is set meanwhile. A direction in progress when the ADC reset begins (from its ``sweep_step`` rise: waiting for ``sweep_lock`` to rise, settling or in its dwell) is abandoned and raises ``adc_reset_point``. ``sweep_step`` stays high, and once the FIFOs run again the same direction is settled again from the first or the second set taken, and its wait for ``sweep_lock`` starts again (the time-out counts from then). An ADC reset during step 1 abandons nothing. A direction that reaches step 3 while the ADC reset runs waits for the FIFOs in the same way, without the event. An ADC reset while no sweep runs resets the domain only.

A frame's bit counter and shift register are reset while ``spi_cs_n`` is high, and released by its fall once the port is ready after ``rst_n``. The port becomes ready at a ``clk`` edge at which the synchronized ``spi_cs_n`` reads high, which can be up to two cycles after the pin fell. A frame whose first rising ``spi_sclk`` edge finds the frame logic still in reset therefore stays in reset until ``spi_cs_n`` rises, and is ignored whole. The request toggle and its held data are reset by ``rst_n`` only, so a frame cut short leaves the SPI side and the core in step.
