Route-11: a buffer at bank 0's clock pin
========================================

Run ``route-11`` is route-10's layout with the SRAM pin step of 8372aa5, which now runs in ``make gds`` between the touch-up and finishing. We copied route-10's checkout and build folder with their dates (``cp -a``), pulled the copy to 8372aa5 and ran ``make gds FLOW_THREADS=10 -o build/hammerhead/results/5_4_touchup.odb``. The ``-o`` keeps route-10's touch-up database: 8372aa5 splits the touch-up's rule in ``flow/route.mk`` and gives the touch-up the same commands, but the new date of that file would have made ``make`` route the whole layout again. The pin step, finishing, seal ring and fill took 20.5 minutes. ``signoff run signoff/hammerhead.toml -j 8`` and every own check with its bad-input twin then ran on its files in the same checkout, side by side, after a pull to a21d083, which changes only ``signoff/pending``. Each own check's ``make`` had the same ``-o``.

Cause and fix
-------------

On route-10, ``clock_balance_215``, a ``buf_16`` of group 2's tree at (2410, 1756) um, drove ``clkbuf_2_3_0_clk_group2_regs`` beside it and the ``A_CLK`` pins of banks 0 and 1 over 1.6 mm of wire. Bank 0's pin, the far one, saw 0.3836 ns of slew at fast against the macro's 0.38 ns. The touch-up buffers long nets only towards pads, and nothing in the flow judged macro pins, so only ``signoff`` saw it.

``flow/scripts/macro_pins.tcl`` lists every SRAM input over its slew limit on the extraction of the touch-up's database, puts an ``sg13g2_buf_4`` 5 um beside each, legalizes, routes the changed nets and fills again. It writes ``5_5_macro_pins.odb``, which becomes ``5_route.odb``. On route-10's database it found the one pin::

    Macro input pins over their slew limit: 1 u_core.u_error_terms.u_bank0.u_macro/A_CLK
    Macro pin buffers: 1 added, 0 moved, 2 nets routed again
    Macro pins after, func, slow: setup WNS 0.019 ns, TNS 0.000 ns, hold WNS 0.103 ns, TNS 0.000 ns
    Macro pins after, capture, fast: setup WNS 3.741 ns, TNS 0.000 ns, hold WNS 0.042 ns, TNS 0.000 ns

The legalizer moved the buffer 46.9 um to the nearest free site outside the macro's halo, where it drives 16.4 fF, and the router ended with no violation. These lines equal those of trial pins-10 (``route_10.rst``), which ran the stage of 30a8d7e at 4 threads.

The worst setup path at slow in func is now the one into bank 0's write enable, from ``_200313_`` through eight ``sg13g2_dlygate4sd3_1`` that hold repair had put on it. The buffer makes bank 0's clock 0.30 ns later at slow, but it also sharpens its edge from 0.54 to 0.09 ns, and the macro's setup time of ``A_WEN`` grows with a sharper clock (0.105 ns on route-10, 0.533 ns now). The path lost 0.146 ns. Route-10, then route-11::

    13.5333 ^ u_core.u_error_terms.u_bank0.u_macro/A_CLK (slew 0.5426)
    -0.1046   13.4987   library setup time
               0.1650   slack (MET)

    13.8309 ^ u_core.u_error_terms.u_bank0.u_macro/A_CLK (slew 0.0938)
    -0.5325   13.3684   library setup time
               0.0187   slack (MET)

Sign-off
--------

``signoff run signoff/hammerhead.toml -j 8`` took 82 minutes (``drc`` 4,935 s of it) and ended::

    PASS  electrical   28 of 28 items passed, 907 s
    PASS  slack        57 of 57 items passed, 927 s
    OPEN  routing      5 of 6 items passed, 1008 s
            fail top_layer: 47 nets above Metal5: adc_clk on TopMetal2 at 108.000 399.000 um, ... [open: tool: ...]
    PASS  power        5 of 5 items passed, 2207 s
    PASS  ir           2 of 2 items passed, 2327 s
    PASS  lvs          26 of 26 items passed, 2417 s
    PASS  drc          3 of 3 items passed, 4935 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN hammerhead (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every item but ``routing:top_layer``, the ``tool:`` row, passed, the ``record`` item against route-10's figures. ``signoff run --only lock,design,bench,size,placement,routing,slack,power,constrained,exceptions,goals,record --record`` in its own output folder (12 minutes) then ended ``SIGNOFF PARTIAL``, 10 passed and ``routing`` open on the same row, and renewed ``runs/signoff.csv``.

Figures
-------

============================================ ======================= =======================
Figure                                       Route-10                Route-11
============================================ ======================= =======================
Setup, func, slow                            +0.138 ns               +0.019 ns (bank 0 ``A_WEN``)
Setup, capture, slow                         +0.138 ns               +0.139 ns
Setup, shift, slow                           +1.541 ns               +1.541 ns (``scan_out[1]``)
Hold, worst of every mode and corner         +0.042 ns               +0.042 ns (shift and capture, fast)
Pins over a slew limit                       1 (A_CLK, 0.3836 ns)    0
Pins over a capacitance limit                0                       0
Power on the workload run                    23.685 mW               23.693 mW
Cell area after routing                      1.28 mm2                1.28 mm2
Hold buffers                                 2.96%                   2.96%
Func IR, 1.25 x peak (estimate)              VDD 0.77%, VSS 0.63%    VDD 0.77%, VSS 0.63%
Shift IR, 1.25 x peak (estimate)             VDD 0.92%, VSS 0.94%    VDD 0.92%, VSS 0.94%
``signoff`` static IR at the workload        0.28%                   VDD 0.28%, VSS 0.23%
DRC markers, LVS                             0, 26 of 26             0, 26 of 26
Kit ``antenna.drc``, stricter copy           not run                 0, worst 200.66
============================================ ======================= =======================

The shift setup of route-10 was given as +2.655 ns in its record and the README, which is the worst path between registers. The ``scan_out[1]`` port path has +1.541 ns on both layouts.

Own checks
----------

The own checks and their bad-input twins ran on route-11's files beside the ``signoff`` run, ``func-ir`` with ``IR_JOBS=6`` (4,622 s). Every one passed::

    PASS utilization: 52.32% against 53% +-1 (cells 907,140 um2 with flops 7650 sg13g2_sdfrbpq_1, macros 2,191,289 um2, ...)
    SCAN SHIFT PASS: 6 chains of 1275 flops at most, 11719800 flop states and 1548 scan_out bits checked
    FOUR STATE PASS: control outputs known in all 2768 clk cycles from reset, 4 exchanges
    HOLD BUFFERS PASS: 2.96% of cell area, limit 8% (2326 hold buffers of 37,961 um2 in 1,282,178 um2; 2323 sg13g2_dlygate4sd3_1, 3 sg13g2_buf_2)
    TOP LAYER PASS: 82132 signal nets wired on Metal5 or below, and only the 47 ports above it, each on its bondpad_70x70
    GROUP OFFSETS PASS: steps 3.89 and 3.71 ns, at least 3.0 ns
    GROUP OFFSETS PASS: steps 8.95 and 8.55 ns, at least 0 ns; mux margins 14.22 and 5.24 ns with clk low 25.0 ns before scan_en changes
    SCAN ENABLE PASS: clk must stay low 6.232 ns after scan_en changes (_195406_/SCE), tester waits 10.0 ns
    SHIFT IR PASS: VDD 11.07 mV (0.92%), VSS 11.26 mV (0.94%) at 1.25 times the peak window (87.71 mW), limit 2% of 1.2 V
    FUNC IR PASS: VDD 9.23 mV (0.77%), VSS 7.57 mV (0.63%) at 1.25 times the peak window (33.75 mW), limit 2% of 1.2 V

``func-ir`` covered the whole 512-point sweep in 1,580 windows. Both IR figures rest on the typical Liberty and are estimates. Each twin ended ``BAD INPUTS PASS``: ``check-floorplan-bad``, ``four-state-bad``, ``scan-sim-bad``, ``shift-ir-bad``, ``hold-buffers-bad``, ``top-layer-bad``, ``group-offsets-bad``, ``scan-enable-bad`` and ``func-ir-bad``, whose weak-grid case read::

    PASS weak               removed 33 VDD stripes, TopMetal1 at 0.168 ohm/sq: FUNC IR FAIL: VDD 33.40 mV (2.78%), VSS 12.08 mV (1.01%) at 1.25 times the peak window (33.49 mW), limit 2% of 1.2 V

The hand-off views were rebuilt from route-11 (``handoff_route11.rst``).

Antenna decks
-------------

The kit's ``antenna.drc`` and the stricter copy from the flow notes (driver credit taken away) ran on the GDS, one core each (1,593 s and 1,480 s). The kit deck gave no marker. The stricter copy gave 20 markers on two nets, each over Metal4 to TopMetal2 on the same gate shapes: 200.09 on the input of ``wire34679`` (``sg13g2_buf_4``) at (2250, 1725) um and 200.66 on an input of ``_200539_`` (``sg13g2_sdfrbpq_1``) at (1299, 1041) um. Both lie under the 220 that the notes accept for this copy, and no SRAM gate is flagged. On diodes-feed-8 the same copy gave 51 markers, the worst 203.2.

Other items
-----------

* ``routing:top_layer`` was run again with ``signoff`` 1.6d, on route-10 alone (``--only lock,design,routing``, 294 s) and in this run. It still counts the 47 signal ports on their TopMetal2 bond pads, so its ``tool:`` row stays and ``make top-layer`` stands in.
* Clock tree aims: the tree step of 4195413 on route-10's placement, which began again by mistake during route-10 and was stopped in its repair, logged ``Clock balance: latest leaf 4.660 ns, 379 buffers`` and, after repair, latest registers at 4.657 ns in the groups and 5.117 ns at the far ADC sample registers. Route-9 gave the same figures. The layout's own tree was built from the same inputs, but its log was overwritten by that run.

Not run or not checked
----------------------

* No whole ``make gds`` or ``make signoff`` from a clean checkout of 8372aa5. Route-11 reuses route-10's database up to the touch-up, so it rests on route-10's run, whose touch-up and the lines after it ran by hand (``route_10.rst``).
* ``make signoff`` did not run as one command: its parts ran side by side by hand, as on route-10.
* The worst setup path has 19 ps of margin at slow, and hold 42 ps at fast in shift and capture.
