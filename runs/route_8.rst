Route-8: scan delay net names, two touch-up rounds, and the func IR workload from zero
======================================================================================

Run ``route-8`` is ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8`` on a clean checkout of ba96ff8 with an empty build folder. Its synthesis, placement, tree and global route are those of route-7 (the global route database came out byte for byte the same). It differs from route-7 in three places, each found on route-7's databases.

The rtl failure
---------------

Route-7's ``rtl`` item failed on 3,740 registers, and the copies of its repair stage placed the change in the scan input delay step. That step inserted its delay cells with ``insert_buffer -net_name hold_scan_net_N``. The item names a netlist register by its output net, and a delay cell has the function of a buffer, so where such a named net stood behind a register (for example ``_199906_`` through hold buffer ``hold38340`` to ``hold_scan_6639056`` and ``hold_scan_net_6639055``) the item took the named net for the register and found no partner in the RTL. 67 registers were lost that way, and 3,740 registers whose next state depends on them were left unproved.

The 181 ``hold_scan_net_*`` nets of route-7's final database were renamed to names of the tool's own form by an OpenROAD session, and ``signoff run --only rtl`` on the result passed (248 s). Since 4ee08be the step gives no ``-net_name``, so the new nets keep the tool's names.

The func IR workload run
------------------------

Route-7's own func IR check failed in its gate-level workload run (``irq`` rose at 262.9 us). The run took its registers' initial values from Verilator's random seed. On the netlists of the two tree steps, different seeds gave different results:

======================= ===================================== ==========================================
Seed                    route-6 tree step                     route-7 tree step
======================= ===================================== ==========================================
1                       pass                                  fail, ``irq`` at 262.9 us
2                       pass                                  fail, ``spi_miso`` high 111.6 ns after reset
3                       not run                               pass
4, 5                    fail, random trace word               fail
6                       fail, ``spi_miso`` in a write frame   fail
zero initial values     pass                                  pass
======================= ===================================== ==========================================

Zero initial values also passed on the repair stage's netlist, so the failure was not a race of the far-leaf buffers, as the route-7 record supposed. The failing registers were not traced one by one. The ``spi_miso`` failures fit the SPI output register: its asynchronous reset is held while ``spi_cs_n`` is high, and a simulation that applies an asynchronous reset on its edge does not clear a random start value when the reset is already low at time zero. Since cd9bac2 the workload run starts every register at zero (``+verilator+rand+reset+0``), and the four-state check keeps covering what reset leaves unknown. The whole check on route-7's final netlist then passed::

    FUNC IR PASS: VDD 11.68 mV (0.97%), VSS 9.05 mV (0.75%) at 1.25 times the peak window (60.47 mW)

The touch-up in two rounds
--------------------------

``flow/scripts/route_touchup.tcl`` now runs two rounds after the repair stage. Each round reads the extraction of the routed database at both corners, and then:

* lists every routed net whose driver is over the slew or capacitance limit (pads and SRAM pins left out) and buffers it at the middle with ``sg13g2_buf_4``,
* moves the inverter of the SPI output register's clock from its leaf net to the output of the first buffer below the SPI clock mux, two buffer levels earlier (in the second round it is already there),
* repairs slew, capacitance, setup (0.1 ns margin) and hold on those parasitics, legalizes, and routes again only the nets that it changed,
* fills, writes ``5_4_touchup_N.odb`` and extracts again.

The second round works on the first round's extraction and returns at once if setup is met and no net is long. A failure in the second round keeps the first round's database.

Both were tried on copies of route-7's repaired database, as ``touchup-8a`` (one round, 4 threads) and ``touchup-8b`` (two rounds, 6 threads), each checked by ``signoff run --only slack,clocks,electrical`` in its own output folder::

    Touch-up round 1 before, func, slow: setup WNS -0.174 ns, TNS -0.213 ns, hold WNS 0.095 ns
    Touch-up long routed nets: 4 over the slew or capacitance limit, 4 buffered
    Touch-up: inverter _191496__36453 moved from clknet_3_1__leaf_spi_clock_regs to spi_clock_regs
    Touch-up round 1 cells: 48 added, 2 resized, 1 moved
    Touch-up round 1 nets routed again: 98
    Touch-up round 2 before, func, slow: setup WNS -0.093 ns
    Touch-up round 2 cells: 2 added, 1 resized, 1 moved
    Touch-up round 2 nets routed again: 6
    Touch-up round 2, func, slow: setup WNS -0.018 ns (1 endpoint)

After the first round the worst path ran through ``_149519_`` (``sg13g2_a221oi_1``) driving 118 fF with 2.317 ns of slew, which the second round repaired.

========================== ==================== ==================== ====================
Item (signoff)             route-7              touchup-8a, 1 round  touchup-8b, 2 rounds
========================== ==================== ==================== ====================
setup, slow                -0.139 ns            -0.059 ns            +0.015 ns
hold, fast                 +0.058 ns            +0.075 ns            +0.075 ns
slew / capacitance pins    6 / 1                0 / 0                0 / 0
clk_group2 skew in shift   0.641 ns             0.427 ns             0.427 ns
clk_group0 skew in shift   passes               0.595 ns             0.595 ns
========================== ==================== ==================== ====================

A first trial stopped at its end on ``invalid command name "sign_is_routed"``, because the script was edited on disk while the run was reading it. It is not counted.

The run
-------

Placement, tree and global route gave route-7's figures, line for line::

    Clock balance: latest leaf 5.006 ns, 481 buffers
    [INFO GRT-0018] Total wirelength: 7481988 um
    worst slack max -0.087

``make region-density`` on its placed database (the script run on ``3_place.odb``) gives the densities of route-4 to route-7:

============= ====== ===== ========== ========== =======
Region        Cells  Flops Cells um2  Rows um2   Density
============= ====== ===== ========== ========== =======
west strip    856    241   21,713     156,519    0.14
south region  24,876 2,649 382,920    900,983    0.43
channel 2     7,971  1,052 134,763    310,835    0.43
channel 1     2,605  255   39,761     397,761    0.10
centre gap    1,066  80    16,834     164,464    0.10
east strip    38,964 3,364 558,911    1,137,964  0.49
============= ====== ===== ========== ========== =======

The repair stage and both touch-up rounds repeated the figures of route-7 and of ``touchup-8b``::

    Before ECO, func, slow: setup WNS -0.850 ns, TNS -8.842 ns, hold WNS -0.397 ns, TNS -8.083 ns
    [INFO GRT-0009] rerouting 1596 nets.
    After ECO, func, slow: setup WNS -0.174 ns, TNS -0.213 ns, hold WNS 0.095 ns, TNS 0.000 ns
    ECO cells: 882 added, 50 resized, 35 moved, 398 antenna diodes
    Touch-up long routed nets: 4 over the slew or capacitance limit, 4 buffered
    Touch-up: inverter _191496__36453 moved from clknet_3_1__leaf_spi_clock_regs to spi_clock_regs
    Touch-up round 1 cells: 48 added, 2 resized, 1 moved, 4 antenna diodes
    Touch-up round 2 before, func, slow: setup WNS -0.093 ns, TNS -0.119 ns, hold WNS 0.160 ns, TNS 0.000 ns
    Touch-up round 2 cells: 2 added, 1 resized, 1 moved, 0 antenna diodes
    Touch-up result: 5_4_touchup_2.odb
    Touchup_2, func, slow: setup WNS -0.018 ns, TNS -0.018 ns, hold WNS 0.160 ns, TNS 0.000 ns
    Touchup_2, shift, fast: setup WNS 2.826 ns, TNS 0.000 ns, hold WNS 0.078 ns, TNS 0.000 ns

The flow's own timing reads 18 ps short on one endpoint, which ``signoff``, with its own extraction, reads as met (below).

Times from the start: placement done at 9 minutes, tree at 16, global route at 24, first detailed route at 50 minutes, repair stage at 1 hour 58 minutes, touch-up at 2 hours 35 minutes, and the GDS with seal ring and fill at 2 hours 49 minutes. The first detailed route (26 minutes) and the repair stage (69 minutes) took longer than on route-7 (17 and 54) with the same results.

Sign-off
--------

``signoff run`` on 8 cores took 1 hour 35 minutes, and the own checks 39 minutes, so ``make signoff`` ended 5 hours 3 minutes after it started (rc 0)::

    PASS  slack        54 of 54 items passed, 1023 s
    PASS  electrical   28 of 28 items passed, 1012 s
    PASS  clocks       21 of 21 items passed, 1469 s
    OPEN  routing      5 of 6 items passed, 1128 s
            fail top_layer: 47 nets above Metal5: adc_clk on TopMetal2 at 108.000 399.000 um, ... [open: tool: ...]
    PASS  rtl          7 of 7 items passed, 2494 s
            note: not a full proof: 216 of 26107 compare points rest on 20000 random cycles
    PASS  lvs          26 of 26 items passed, 2856 s
    PASS  drc          3 of 3 items passed, 5711 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN hammerhead (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

======================================= ============================ ============================
Item                                    route-7                      route-8
======================================= ============================ ============================
setup, func and capture, slow           -0.139 ns, 1 endpoint        +0.015 ns
hold, every mode and corner             +0.058 ns                    +0.075 ns (func and capture, fast)
setup, shift, slow                      met                          +0.700 ns
slew / capacitance pins                 6 / 1                        0 / 0
port skew in shift                      clk_group2 0.641 ns          met (0.427 ns on touchup-8b)
rtl                                     fail (3,740 registers)       pass
own func IR check                       fail (workload run)          pass, VDD 0.97%, VSS 0.75%
IR at the workload (``signoff``)        0.44% at 51.08 mW            VDD 0.44%, VSS 0.39% at 51.08 mW
hold buffers                            1.56% (1,231)                1.61% (1,266)
group offsets at fast                   3.80, 3.64 ns                3.80, 3.64 ns
DRC markers, LVS                        0, 26 of 26                  0, 26 of 26
======================================= ============================ ============================

Every other item passed as on route-7, among them ``equiv``, ``gatesim`` (14 of 14), ``bench`` (12 of 12), ``coverage``, ``mutants`` (the same seven survivors as in ``runs/mutants.rst``), ``ir``, ``power``, ``crossings`` and ``antenna``. ``routing:top_layer`` was tried again as its pending row asks, and still counts the 47 signal ports on their bond pads.

The worst setup path starts at ``_201391_`` and runs through ``_149519_`` (``sg13g2_a221oi_1``), which drives 116 fF with a 2.29 ns slew, under the 2.507 ns limit; the worst hold path, at fast, runs through four gates from a register of group 0 to one of group 1. Both are in ``runs/route_8_paths.txt``.

Own checks
----------

Every own check of ``make signoff`` passed on route-8::

    CHECK PASS                      (make check-floorplan: 28 passed, utilization 52.36%, groups 2547 / 2547 / 2547)
    SCAN SHIFT PASS: 6 chains of 1274 flops at most, 11702190 flop states and 1554 scan_out bits checked
    FOUR STATE PASS: control outputs known in all 2768 clk cycles from reset, 4 exchanges
    FUNC IR PASS: VDD 11.68 mV (0.97%), VSS 9.06 mV (0.75%) at 1.25 times the peak window (60.47 mW), limit 2% of 1.2 V
    SHIFT IR PASS: VDD 10.53 mV (0.88%), VSS 8.68 mV (0.72%) at 1.25 times the peak window (93.90 mW), limit 2% of 1.2 V
    HOLD BUFFERS PASS: 1.61% of cell area, limit 8% (1266 hold buffers of 20,673 um2 in 1,285,876 um2; 1266 sg13g2_dlygate4sd3_1)
    TOP LAYER PASS: 81997 signal nets wired on Metal5 or below, and only the 47 ports above it, each on its bondpad_70x70
    GROUP OFFSETS PASS: steps 3.80 and 3.64 ns, at least 3.0 ns   (fast)
    GROUP OFFSETS PASS: steps 8.55 and 8.43 ns, at least 0 ns     (slow)

The IR figures of the own checks rest on the typical Liberty with the project's own activity windows and are estimates. The func IR workload run starts every register at zero, so it does not show what a random start would do.

``runs/signoff.csv`` held route-7's figures, against which ``record`` passed. It was renewed from route-8's build folder by ``signoff run --only slack,power,routing,constrained,exceptions,record --record`` and ``--only size,structure,placement,record --record``, each with its own output folder (setup 0.014801 ns, hold 0.075403 ns, 51.08 mW).

What was not run
----------------

``make signoff`` ran every item and every own check. Not run within route-8: the bad-input twins of the own checks (each was seen to fail on an earlier run), the stricter antenna deck of the flow notes, and a measurement of group 2's mux switching margin against the 25 ns tester rule (last measured on route-1). All three were run later on route-8's database (``runs/checks_route8.rst``). ``clocks`` passes without printing its skews, so the skew figures above come from ``touchup-8b``, whose logged figures route-8 repeats line for line.
