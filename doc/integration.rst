Hammerhead-IFR integration notes
================================

Hammerhead-IFR is one flat die in IHP SG13G2. A ring of 71 pads surrounds a core with the IF detector, the correction engine and nine SRAM macros, clocked at 103 MHz. Each signal and supply reaches a 70 um bond pad on TopMetal2, so the die is bonded as it stands. The only work left to chip assembly inside the die is the analog group's process monitor and clamp, which go into a reserved corner of the core with four reserved pads beside it.

Layout and timing figures below come from run ``route-8``, the ``make signoff`` run of release 1.0 (commit ba96ff8, record ``runs/route_8.rst``), unless a row names another run. The hand-off files are those of release 1.0.1 (commit 27a4996), built from the same database with the corner parasitics scaled as the sign-off corners scale them. The outline and the pad ring have not changed since route-1. The design is not signed off, because ``signoff`` keeps one item open that it cannot judge on a padded chip (see Open items).

Outline
-------

Coordinates are in um from the lower left corner of the die, which is also the origin of the GDS top cell and of the abstract.

========================= ======================================================== ===========================
Item                      Value                                                    Source
========================= ======================================================== ===========================
die                       3,186 x 3,186 um (10.151 mm2)                            route-8
seal ring                 the kit's seal ring in the outer 70 um of the die        added by ``make gds``
bond pads                 ``bondpad_70x70``, 70 x 70 um on TopMetal2, 73 to 143 um  route-4
                          from the die edge
pad cells                 180 um deep, outer edge 140 um from the die edge         ``flow/config.mk``
ring gap                  30 um between pad cells and core                         ``flow/config.mk``
core                      (350.40, 351.54) to (2,835.84, 2,835.00)                 route-8
core size                 2,485.44 x 2,483.46 um                                   route-8
keep-out                  (2,338.56, 2,336.04) to (2,835.84, 2,835.00)             route-8
========================= ======================================================== ===========================

The core is asked for at 350 um from each die edge (70 um seal ring band, 70 um bond pad, 180 um pad and 30 um ring gap) with a side of 2,486 um. The flow snaps it to the site width (0.48 um) and the row height (3.78 um), which gives the figures above. The seal ring is not in the database, the DEF or the abstract. It is drawn into the GDS together with the fill.

Pad ring
~~~~~~~~

========== ===== ======= ========= ============= ======== ================ ===== ==============================
Side       Pads  Signal  VDD / VSS IOVDD / IOVSS Reserved First bond pad   Pitch Signal pins
========== ===== ======= ========= ============= ======== ================ ===== ==============================
west       21    15      2 / 2     1 / 1         0        y = 399          119   ``adc_clk``, ``adc_d0``, ``adc_d1``
south      21    15      2 / 2     1 / 1         0        x = 399          119   ``adc_d2``, ``clk``, ``adc_d3``
east       15    9       1 / 1     1 / 1         2        y = 444          164   ``rst_n``, sweep, ``irq``, SPI
north      14    8       1 / 1     1 / 1         2        x = 455          175   ``test_mode``, ``scan_en``, ``scan_out``
all        71    47      6 / 6     4 / 4         4
========== ===== ======= ========= ============= ======== ================ ===== ==============================

Pads are numbered from south to north on the west and east sides and from west to east on the south and north sides. Bond pad centres lie 108 um from the die edge on their side, and positions and pitches are between bond pad centres in um. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut4mA``, all 3.3 V pads. The full table, with the net, cell, instance and bond pad centre of each pad, is ``doc/pinout.rst``, and the hand-off carries the same data as ``hammerhead_pinout.csv``.

``doc/pinout.rst`` is written by ``make pinout-doc`` and came out the same from route-4's and route-8's final databases. Each bond pad overlaps the pin strip of its pad cell by 3 um.

Keep-out and reserved pads
--------------------------

The analog group's process monitor and clamp go into a square at the north-east corner of the core, a fifth of the core width on a side. After snapping it is 497.28 um wide and 498.96 um high. The flow holds it as a hard placement blockage and as a routing obstruction on Metal1 to Metal5, so it contains no cells, taps, fillers or signal wires. The east macros of the SRAM rows end at its west edge, and the east strip logic lies below it.

The keep-out is not empty in the GDS:

* The core grid's TopMetal1 and TopMetal2 straps (see Core grid) cross it, with TopVia2 where they meet and VDD and VSS half a pitch apart. In route-8 seven VDD and six VSS straps cross it on each layer. The monitor and clamp can take VDD and VSS from these straps through TopVia1 from Metal5.
* Activ and GatPoly fill cover it, because without them the density windows around it fall below 25% Activ. The analog layout must replace that fill where it is placed.
* Metal fill is kept out on all metal layers, so the metal density there must come from the analog layout or from fill at assembly.

The four reserved pads sit next to the keep-out, at the east end of the north side and the north end of the east side.

================= ============== ============== ==========================
Instance          Side, position Bond pad (um)  Net
================= ============== ============== ==========================
u_pad_reserved_n0 north 13       (2,555, 3,081) ``u_pad_reserved_n0_bond``
u_pad_reserved_n1 north 14       (2,730, 3,081) ``u_pad_reserved_n1_bond``
u_pad_reserved_e0 east 14        (3,081, 2,576) ``u_pad_reserved_e0_bond``
u_pad_reserved_e1 east 15        (3,081, 2,740) ``u_pad_reserved_e1_bond``
================= ============== ============== ==========================

Each is an ``sg13g2_IOPadAnalog``. Its ``pad`` pin is joined only to its bond pad, by a net of its own so that LVS sees the pair, and its ``padres`` pin (Metal2 and Metal3 at the core-facing edge) is open. Nothing in the core connects to them. They take VDD, VSS, IOVDD and IOVSS from the pad ring by abutment, as the other pads do.

The abstract ``hammerhead.lef`` obstructs Metal1 to TopMetal2 over the whole die inside the seal ring band, the keep-out included. It is meant for placing the die as a whole, and the monitor, the clamp and their connections to the reserved pads are added on the GDS.

Supplies
--------

========= ==== ===================== ======= ========================================
Net       Pads Cell                  Voltage Positions
========= ==== ===================== ======= ========================================
VDD       6    ``sg13g2_IOPadVdd``   1.2 V   west 9 and 18, south 8 and 18, east 6, north 3
VSS       6    ``sg13g2_IOPadVss``   0 V     west 10 and 19, south 9 and 19, east 7, north 4
IOVDD     4    ``sg13g2_IOPadIOVdd`` 3.3 V   west 20, south 20, east 12, north 11
IOVSS     4    ``sg13g2_IOPadIOVss`` 0 V     west 21, south 21, east 13, north 12
========= ==== ===================== ======= ========================================

On the north and east sides the core supply pads are in the half away from the keep-out. In the abstract, VDD, VSS, IOVDD and IOVSS are pins only at their bond pads, on TopMetal2.

Core grid
~~~~~~~~~

Each of the twelve core supply pads has its own strap to a core ring on TopMetal1 and TopMetal2, 10 um per rail, with the rails 2 um apart and 2 um from the core and VDD outside. Inside the ring the grid has TopMetal1 straps (vertical) and TopMetal2 straps (horizontal), each 2.2 um wide with each rail every 75.6 um, Metal1 followpins of 0.44 um in each row, and Metal5 stripes over the SRAMs that join their Metal4 supply stripes. At die level the integrator connects to the bond pads only, and inside the die only to the TopMetal1 and TopMetal2 straps over the keep-out.

IR budget
~~~~~~~~~

The specification allows a static drop of 2% of 1.2 V (24 mV) per rail at 1.25 times peak power. Static drop is linear in current, so this is 1.6% at the workload's own power. The limit is for the die alone, fed at its pads. Sign-off takes VDD and VSS as ideal supplies at their six TopMetal2 bond pads each, leaves out the pads' own current and does not analyse IOVDD and IOVSS. Any drop in the bond wires, the package and the board comes on top of it and must be budgeted by the integrator. In a larger hierarchy the drops of all levels add.

===== ========================================== ============= ============= ================ ============================
Mode  Condition                                  VDD           VSS           Power            Run and command
===== ========================================== ============= ============= ================ ============================
func  workload (full sweep, shortest dwell)      0.44%         0.39%         51.08 mW         route-8, ``signoff`` power
      against 1.6%                               (5.23 mV)     (4.69 mV)                      and ir
func  peak window, scaled to 1.25 times peak,    0.97%         0.75%         60.47 mW in the  route-8, ``make func-ir``
      against 2%                                 (11.68 mV)    (9.06 mV)     peak window
shift peak window, scaled to 1.25 times peak,    0.88%         0.72%         93.90 mW in the  route-8, ``make shift-ir``
      against 2%                                 (10.53 mV)    (8.68 mV)     peak window
===== ========================================== ============= ============= ================ ============================

Every figure rests on the typical Liberty only and is an estimate. At 1.2 V the peak windows correspond to about 50 mA in func and 78 mA in shift (estimates), so the tester supply sees the larger current.

The hand-off carries two IR reports, ``func_ir_report.txt`` and ``shift_ir_report.txt``, copied from the files named by ``FUNC_IR_REPORT`` and ``SHIFT_IR_REPORT`` (by default ``func_ir/`` and ``shift_ir/`` in the build folder). ``make func-ir`` and ``make shift-ir`` write them on the final database, and the hand-off of route-8 carries both.

Clocks and resets
-----------------

============ ========== ========= ======== ================================================
Clock        Pad        Frequency Period   Source
============ ========== ========= ======== ================================================
``clk``      south 10   103 MHz   9.708 ns board, core clock in func and capture
``clk``      south 10   50 MHz    20 ns    tester, in shift
``adc_clk``  west 1     50 MHz    20 ns    forwarded by the ADC with its data
``spi_sclk`` east 8     25 MHz    40 ns    host, running only inside a frame
============ ========== ========= ======== ================================================

The three functional clocks are mutually asynchronous and need no phase relation. Each crossing is synchronized on the die. ``adc_clk`` must stay below half of ``clk``, because the core takes at most one sample set every two ``clk`` cycles and sets are lost above that. ``spi_sclk`` may run slower than 25 MHz.

In the hand-off timing views of route-8 the largest insertion delay of ``clk`` (rising edge, ``max_clock_tree_path``) is 4.78 ns at slow, 3.02 ns at typical and 2.00 ns at fast.

``rst_n`` (east 1) is active low. It is asserted asynchronously and released synchronously in each domain, through ``u_core_reset_sync`` for the core and ``u_adc_reset_sync`` for the ADC domain. The SPI frame logic is held in reset while ``spi_cs_n`` is high and released by its fall, once the register port is ready after ``rst_n``. A frame whose first rising ``spi_sclk`` edge comes before that is ignored whole. ``rst_n`` resets all registers and domains, and the memories keep their contents. In test mode both synchronizers are bypassed, so the tester drives the flop resets directly from ``rst_n``.

Port timing
-----------

All three modes assume an ``sg13g2_buf_4`` driving each input and 5 pF on each output, with 0.3 ns setup and 0.05 ns hold uncertainty and a 5% derate. The hand-off timing views leave out the board driver, and the integrator adds its own.

Func
~~~~

``test_mode`` and ``scan_en`` are held low.

=========================================== =========================== =======================================================
Ports                                       Reference                   Requirement
=========================================== =========================== =======================================================
``adc_d0`` to ``adc_d3`` [6:0]              each edge of ``adc_clk``    change between 1.0 and 4.5 ns after the edge, so data
                                            at its pin                  is valid from 4.5 ns after one edge to 1.0 ns after the
                                                                        next
``spi_mosi``, ``spi_cs_n``                  falling ``spi_sclk``        change 9.0 ns after the fall, sampled on the rise
``spi_miso``                                rising ``spi_sclk``         launched on the fall, valid 8.0 ns before the rise
``sweep_lock``, ``rst_n``                   asynchronous                two-flop synchronizer at the pad, at most 9.708 ns
                                                                        from the pin to it
``sweep_step``, ``sweep_dir``, ``irq``      asynchronous levels         driven by a flop, at most 9.708 ns from it to the pad
``scan_out[5:0]``                           none                        held low through an AND with ``test_mode``
=========================================== =========================== =======================================================

Bits 6:0 of each receiver are launched by the rising edge of ``adc_clk`` and bits 13:7 by the falling edge. The ``spi_miso`` output pad sets the SPI limit. Its slack at 25 MHz is 4.1 ns with 5 pF and 0.6 ns with 10 pF (estimates from the plan), so a host load above 10 pF needs a slower ``spi_sclk``.

Shift
~~~~~

``test_mode`` and ``scan_en`` are held high and ``clk`` runs at 20 ns. The scan ports are timed against the clock of their group, named at the output of its group mux.

=================================== ============== ===========================================
Ports                               Clock          Requirement
=================================== ============== ===========================================
``adc_d0[0]``, ``adc_d1[0]``        ``clk_group0`` driven 3.0 to 6.0 ns after the rise
``adc_d2[0]``, ``adc_d3[0]``        ``clk_group1`` driven 3.0 to 6.0 ns after the rise
``adc_d0[1]``, ``adc_d2[1]``        ``clk_group2`` driven 3.0 to 6.0 ns after the rise
``scan_out[0]``, ``scan_out[1]``    ``clk_group0`` strobed 12.0 ns after the rise
``scan_out[2]``, ``scan_out[3]``    ``clk_group1`` strobed 12.0 ns after the rise
``scan_out[4]``, ``scan_out[5]``    ``clk_group2`` strobed 12.0 ns after the rise
other inputs                        none           held still, at most 20 ns to their flops
functional outputs                  none           not strobed
=================================== ============== ===========================================

Capture
~~~~~~~

``test_mode`` is high, ``scan_en`` is low and ``clk`` gives launch and capture pulses at 9.708 ns. All three group muxes select the root, so the flops see one clock. The tester sets each input at the end of shift and holds it through both pulses, and strobes the outputs only after ``scan_en`` has risen again. Inputs and outputs are therefore bounded by one capture period and have no hold check.

Scan
----

======= ============= =========== ======== ===========================
Mode    ``test_mode`` ``scan_en`` ``clk``  Group offsets
======= ============= =========== ======== ===========================
func    0             0           9.708 ns none
shift   1             1           20 ns    0, one line, two lines
capture 1             0           9.708 ns none
======= ============= =========== ======== ===========================

Both test pins are static levels for the whole of a mode. Every flop is a scan flop, and in shift the flops form three groups whose clocks leave the root 0, one and two delay lines apart, which spreads the shift current in time. Each line must give at least 3 ns at fast. Route-8 measured the steps at 3.80 and 3.64 ns at fast and 8.55 and 8.43 ns at slow (``make group-offsets``).

The tester must follow these rules:

* ``clk`` is held low for at least 25 ns before ``scan_en`` changes. The group muxes follow ``scan_en``, and they must switch while both of their inputs are low, or a clock pulse is cut. On route-8's database the delayed clock of group 2 falls at its mux 19.88 ns after ``clk`` falls at the pin, at slow, which leaves 5.12 ns of the 25 ns (group 1: 10.92 ns, 14.08 ns left). ``make group-offsets`` checks this at slow without counting the ``scan_en`` path to the mux, which only adds margin.
* ``clk`` stays low for at least 10 ns after ``scan_en`` changes, so that the change reaches the group mux selects, the delay line gates and every SCE pin before the next rising edge. On route-9's database the ``scan_en`` network needs 6.18 ns at slow with OCV, counting the setup time of the SCE pins (``make scan-enable``).
* The functional inputs (``spi_mosi``, ``spi_cs_n``, ``sweep_lock``, ``rst_n`` and the ADC pins that are not scan inputs) are held still in shift and capture, with ``rst_n`` high.
* The SRAMs take ``test_mode`` into their enable and are idle in both test modes, so scan does not test them.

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

The scan outputs are the north pads 5 to 10. Route-8 has 7,641 scan flops, 2,547 in each group and 1,273 or 1,274 in each chain. No chain leaves its group, and the negative-edge flops (ADC capture and SPI output) head their chains.

The chain definitions are written by the scan stitching at placement (``flow/scripts/scan_stitch.tcl``) and handed off as ``hammerhead_scan_chains.txt``. Each chain starts with a line naming its scan input, its scan output, its group and its clock (``chain adc_d0[0] scan_out[0] # group 0 clock clk_group0``), followed by its flops in order from input to output. The chain order is set anew by each placement, so the file is only valid with the netlist of the same run.

Scan output strobe
~~~~~~~~~~~~~~~~~~

Counted from the ``clk`` rise at the pin that shifts a bit out, the plan gives the windows below in which each group's outputs are stable. They rest on an estimated clock tree of 0.5 ns at fast and 1.2 ns at slow and are estimates. A time past 20 ns falls in the next cycle.

============ ================= ================= ===============
Outputs      Fast              Slow              Both corners
============ ================= ================= ===============
group 0      3.5 to 22.8 ns    8.0 to 26.9 ns    8.0 to 22.8 ns
group 1      7.3 to 26.1 ns    17.1 to 34.4 ns   17.1 to 26.1 ns
group 2      11.1 to 29.4 ns   26.2 to 42.0 ns   26.2 to 29.4 ns
all six pins 11.1 to 22.8 ns   26.2 to 26.9 ns   none
============ ================= ================= ===============

No single strobe works at both corners, so each group is strobed at its own time, for example 15 ns, 21.5 ns and 27.8 ns for groups 0, 1 and 2 (estimate). Route-8's tree reaches its latest leaf 5.0 ns after the pad at slow, against the 1.2 ns assumed, and the strobe windows counted from the pin have not been measured on it. Shift-mode STA of route-8 meets the 12.0 ns strobe of the table above, counted from each group clock, at slow and at fast. The test program must take its strobe times from shift-mode STA of the final database.

Host and synthesizer
--------------------

The board and firmware must meet the following conditions of the interface specification (``doc/interface.rst``), which gives the details:

* The host lowers ``spi_cs_n`` no earlier than 200 ns after ``rst_n`` rises. A frame that starts within 120 ns of the rise is ignored, and one that starts between 120 and 200 ns may be taken or ignored.
* SPI is mode 0, most significant bit first, at up to 25 MHz. A write is the command byte and four data bytes and takes effect at the 40th bit. A read has a dummy byte after the command.
* The point table, the error terms, CONFIG and SWEEP are loaded before a sweep starts. While busy is set, writes to CONFIG, SWEEP, TABLE_DATA and TERM_DATA_LO and reads of TABLE_DATA and TERM_DATA_LO are refused and raise ``refused_access``.
* A dwell is a multiple of 16 sample sets and at least 32, or the table write is refused with ``refused_dwell``.
* The synthesizer answers a four-phase handshake. ``sweep_dir`` is set one ``clk`` cycle before ``sweep_step`` rises, the synthesizer raises ``sweep_lock`` once locked, ``sweep_step`` falls after the dwell, and the synthesizer lowers ``sweep_lock`` in answer. Every rise of ``sweep_step`` asks for the next entry of its frequency list, which holds one entry per selected direction.
* The chip sees a change of ``sweep_lock`` within three ``clk`` cycles. Each of its two waits ends with ``lock_timeout`` after (``lock_timeout`` + 1) x 256 ``clk`` cycles, which at the reset value is 2^24 cycles, about 163 ms.
* ``irq`` is a level that stays high while an enabled EVENTS bit is set, and the host clears it by writing ones to EVENTS.

Hand-off files
--------------

The views are built from the final database of a run. The GDS with seal ring and fill comes from ``make gds``, and the hand-off from::

    make handoff HANDOFF_RUN=<run>

``HANDOFF_RUN`` names the run that the views come from and is required. The files go to ``build/hammerhead/handoff``, and each can also be built alone by naming it as a make target.

============================== ===========================================================================
File                           Contents and how it is made
============================== ===========================================================================
``hammerhead.gds``             layout with seal ring and fill, a copy of the flow's final GDS
``hammerhead.v``               netlist for timing, with antenna diodes, written by OpenROAD
``hammerhead_pg.v``            netlist with supplies, I/O fillers and corners, for LVS
``hammerhead.lef``             abstract, the die with pins at the bond pads and every layer obstructed
``hammerhead_slow.lib``        timing view at 1.08 V, 3.0 V, 125 C, func constraints without board driver
``hammerhead_typ.lib``         timing view at 1.2 V, 3.3 V, 25 C
``hammerhead_fast.lib``        timing view at 1.32 V, 3.6 V, -40 C (SRAMs at their -55 C Liberty)
``hammerhead_slow.spef``       parasitics, OpenRCX with capacitance scaled by 1.12
``hammerhead_typ.spef``        parasitics, the nominal extraction
``hammerhead_fast.spef``       parasitics, capacitance scaled by 0.88
``hammerhead_func.sdc``        copy of ``constraints/func.sdc``
``hammerhead_shift.sdc``       copy of ``constraints/shift.sdc``
``hammerhead_capture.sdc``     copy of ``constraints/capture.sdc``
``hammerhead_pinout.csv``      each pad with side, position, net, cell and bond pad centre
``hammerhead_scan_chains.txt`` chain definitions of the run
``func_ir_report.txt``         func IR report, copied from ``FUNC_IR_REPORT``
``shift_ir_report.txt``        shift IR report, copied from ``SHIFT_IR_REPORT``
``hammerhead_readback.log``    one line for each view read back by the tool that uses it
``hammerhead_manifest.txt``    run, commit, tree state, and size and SHA-256 of every file
============================== ===========================================================================

The manifest is written only when all views have been read back without a fault and the folder holds no file that make did not write. A manifest that reads ``tree dirty`` comes from a working tree with uncommitted changes. ``make pinout-doc`` writes ``doc/pinout.rst`` from the same database as the CSV.

Open items
----------

The following bear on integration:

* ``signoff`` keeps ``routing:top_layer`` open, because it counts the 47 signal ports on their TopMetal2 bond pads as signal wires above Metal5. No signal or clock wire runs above Metal5 (``make top-layer``).
* Setup at slow has 15 ps of margin and ``clk_group0``'s port skew in shift 5 ps, so the timing views describe a design without reserve at those points.
* The timing views are checked for their pins and arcs, not for their values. The corner parasitics scale the capacitance of one nominal model by 1.12 and 0.88, as the sign-off corners do, instead of using a corner rule deck, and the hand-off's supply netlist has not itself been through LVS.
* Every power and IR figure rests on the typical Liberty and is an estimate.
