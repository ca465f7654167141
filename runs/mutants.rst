Mutants and coverage
====================

Run ``verify`` is ``signoff run signoff/hammerhead.toml --only lock,design,bench,coverage,mutants -j 3`` on the frozen RTL (9b69669), with the bench that takes its figures from pins and checks ``correction_flag`` exactly. Every check passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  bench        12 of 12 items passed, 222 s
    PASS  mutants      4 of 4 items passed, 714 s
    figures: bench_lost_samples=0 bench_write_latency_cycles=100 bench_settle_latency_cycles=3

The bench runs took 31.3 s of processor time in all (``rtl_simulation_s``), against 35.1 s before.

================================ ========= ========= =============================
Figure                           First     Now       Change
================================ ========= ========= =============================
mutants caught, all draw         21 of 30  26 of 30  tests added, two wrappers kept
mutants caught, control draw     16 of 20  17 of 20  tests added
lines covered                    100%      100%
branches covered                 97.98%    98.99%    tests added
================================ ========= ========= =============================

The first column is the first mutant run on the complete bench (six runs). The tests added for the survivors are: term indices 6 and 7, LATENCY never falling between clears, settling at a threshold equal to and one below exact block-sum differences on every receiver (the new ``lanes`` run), single-set bursts that give lane bit lengths of 10 to 19, a set whose lane mantissa rounds up to 2^27, a reciprocal estimate that needs the remainder correction, 72-bit frames and the settle latency at a slow ``adc_clk``.

The bench-side figures (``lost_samples``, ``write_latency_cycles``, ``settle_latency_cycles``) now come from monitors on pins, and LOST and LATENCY must agree with them; ``correction_flag`` is expected exactly when a zero-reference or overflow word was written and refused otherwise. Neither reached a survivor: each was looked at again below, and none differs at the pins under inputs that the specification allows, so no test was added for them.

``hh_delay_line`` and ``hh_clock_mux`` are kept out of the draw, with the reason in the configuration. Both hold one kind of kit cell whose behaviour shows only in the test modes, which the scan shift simulation exercises on the netlist.

Survivors
---------

None of these can be seen at the pins under the specification. They stay listed here, and the design was not changed for any of them.

=== ======= ============================================================ ================================================================
No. Draw    Change                                                       Why no pin shows it
=== ======= ============================================================ ================================================================
12  all     ``hh_window`` ``take_delay`` loses its reset                 Core reset lasts at least two ``clk`` edges past the rise of
                                                                         ``rst_n`` and ``take`` is low throughout, so only
                                                                         ``take_delay[4:3]`` can keep bits, through a reset shorter than two
                                                                         cycles. They pulse the accumulator enables for at most two cycles
                                                                         into sums that nothing reads: ``normalize_start`` comes from the
                                                                         reset ``last_delay``, the next dwell start clears the sums, and
                                                                         its first low add rewrites the carry before a high add uses it.
18  all     RESET_B of the core reset synchronizer's first stage stuck   The core leaves reset one ``clk`` edge earlier. Frames are then
            inactive                                                     taken when ``spi_cs_n`` falls more than 136 to 146 ns after
                                                                         ``rst_n`` rises, not 146 to 155 ns (the ``spi_cs_n`` synchronizer
                                                                         and the 15-cycle ready count), both inside the 120 to 200 ns in
                                                                         which a frame may be taken or ignored. Nothing else runs before
                                                                         the first command.
21  all     one read-pointer synchronizer stage of FIFO 2 not clocked    Bit 1 of FIFO 2's read pointer, as its write side sees it, stays
            (bit 1, second stage)                                        0, so FIFO 2 reports full at 13 or 15 sets while that bit is 1.
                                                                         At the rates where no set may be lost (``adc_clk`` slower than
                                                                         half of ``clk``) the FIFOs hold at most 2 sets, as the bench's
                                                                         pop model shows in the workload. Faster, the other FIFOs drop the
                                                                         same sets and LOST counts them exactly, so only the effective
                                                                         depth changes, which the specification does not give.
27  all     the point-table SRAM enable ignores ``test_mode``            The macro stays active in test mode. The specification gives test
                                                                         mode only through the scan chains, which the RTL does not hold
                                                                         (they are inserted at placement and ``scan_out`` is tied low), and
                                                                         the functional bench holds ``test_mode`` low as it requires in
                                                                         normal operation. Idle memories in test mode are a plan property
                                                                         for scan timing, not a pin behaviour.
90  control ``table_read`` inverted (the host's table read request)      The request is then high in every cycle but the fetch, so the
                                                                         macro reads TABLE_ADDR on idle cycles and the fetch is answered
                                                                         from the read two cycles before, at the same address: TABLE_ADDR
                                                                         moves only at accesses microseconds apart, and the engine, which
                                                                         wins the port, reads only while host table reads are refused.
                                                                         Only macro activity and the cycle the answer is ready change, and
                                                                         it is still ready long before the data bytes.
102 control the shift select stuck high                                  The group muxes then take the delay lines in ``func`` too. Their
                                                                         kit cells have no delay in simulation (Liberty functions, as in
                                                                         gatesim), so every group clock still rises with ``clk`` and no
                                                                         simulated pin changes. Only timing shows it (``func`` STA with the
                                                                         group offsets).
109 control a correction-engine stage valid stuck high, as the load      Equivalent, unproven. It lets ``b1`` load whenever ``normal_to``
            condition of ``b1``                                          names B1. A destination travels with its valid bit from the
                                                                         program word (``add_to`` with ``add``, ``multiply_to`` with
                                                                         ``multiply``, then ``stage_to`` with ``stage_valid``), and
                                                                         ``rst_n`` and engine reset clear both, so ``normal_to`` names B1
                                                                         only in cycles where ``normal_valid`` is high. The proof needs
                                                                         that invariant over three stages and ran out of time; all seven
                                                                         bench runs with the mutant built in saw no such idle cycle.
=== ======= ============================================================ ================================================================

Not checked here: gate-level simulation (gatesim), which needs the final netlist. The bench watches pins only, so it runs unchanged on the netlists; its RTL runs from all-ones and random starts (``+verilator+rand+reset+1`` and ``+2``) pass.

After the power changes
-----------------------

``signoff run --only lock,design,bench,coverage,mutants -j 3`` on f89de91 (the RTL of the power changes, with the bench of 113ceb5, which the lock now holds) passed::

    PASS  bench        12 of 12 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  mutants      4 of 4 items passed, 518 s

The draw moves with the edited expressions. It now catches 26 of 30 in all and 18 of 20 in control, with 100% of lines and 99.07% of branches covered. The survivors are the ones above under new numbers: 12, 17 (18 above), 21 and 27 in all, and 90 and 103 (102 above) in control. No. 109 is no longer drawn. The new enables drew no mutant that survived. In CI's run at ec4c7a3 the proof of no. 110 (109 above) did not end in time either, which gives 17 of 20 in control there, still above the bar of 14.

On the RTL of 5683a85 with the bench of c56f52f (``make verify``, and again in route-9's whole run) the draw catches 26 of 30 in all and 18 of 20 in control, with 100% of lines and 98.71% of branches covered. The survivors are the same six under new numbers: 12, 17, 21 and 27 in all, and 91 (90 above) and 104 (102 above) in control. The branch figure fell because the two new test-mode arms in ``hh_spi`` (``cs_rst_n`` and ``frame_rst_n`` under ``test_mode``) are never taken by the bench, which runs in ``func`` only; ``coverage/uncovered.txt`` lists seven branches in all.
