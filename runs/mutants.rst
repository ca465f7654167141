Mutants and coverage
====================

Run ``verify`` is ``signoff run signoff/hammerhead.toml --only lock,design,bench,coverage,mutants`` at commit 9b69669. Every check passed::

    PASS  bench        12 of 12 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  mutants      4 of 4 items passed, 406 s

================================ ========= ========= =============================
Figure                           First     Now       Change
================================ ========= ========= =============================
mutants caught, all draw         21 of 30  26 of 30  tests added, two wrappers kept
mutants caught, control draw     16 of 20  17 of 20  tests added
lines covered                    100%      100%
branches covered                 97.98%    98.99%    tests added
================================ ========= ========= =============================

The first column is the first mutant run on the complete bench (six runs). The tests added for the survivors are: term indices 6 and 7, LATENCY never falling between clears, settling at a threshold equal to and one below exact block-sum differences on every receiver (the new ``lanes`` run), single-set bursts that give lane bit lengths of 10 to 19, a set whose lane mantissa rounds up to 2^27, a reciprocal estimate that needs the remainder correction, 72-bit frames and the settle latency at a slow ``adc_clk``.

``hh_delay_line`` and ``hh_clock_mux`` are kept out of the draw, with the reason in the configuration. Both hold one kind of kit cell whose behaviour shows only in the test modes, which the scan shift simulation exercises on the netlist.

Survivors
---------

None of these can be seen at the pins under the specification. They stay listed here, and the design was not changed for any of them.

=== ======= ============================================================ ================================================================
No. Draw    Change                                                       Why no pin shows it
=== ======= ============================================================ ================================================================
12  all     ``hh_window`` ``take_delay`` loses its reset                 Stale bits only pulse accumulator enables before the next dwell
                                                                         start clears the accumulators.
18  all     RESET_B of the core reset synchronizer's first stage stuck   The core leaves reset one cycle earlier, inside the 120 to 200 ns
            inactive                                                     window in which a frame may be taken or ignored.
21  all     one read-pointer synchronizer stage of FIFO 2 not clocked    FIFO 2 reports full at 13 or 15 sets. The other FIFOs still drop
                                                                         the same sets, so only the effective depth changes, which the
                                                                         specification does not give.
27  all     the point-table SRAM enable ignores ``test_mode``            The memory is active in test mode, which the functional bench
                                                                         never enters.
90  control ``table_read`` inverted                                      The table macro reads a stable TABLE_ADDR on idle cycles; only
                                                                         macro activity changes.
102 control the shift select stuck high                                  Shows only through the delay lines and group muxes in shift.
109 control a correction-engine stage valid stuck high                   Idle cycles overwrite a temporary on the edge its value has
                                                                         already moved to the adder's input register.
=== ======= ============================================================ ================================================================

Not checked here: gate-level simulation (gatesim), which needs the final netlist.
