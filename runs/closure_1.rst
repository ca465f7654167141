Placement by data flow and the clock cluster
=============================================

Route-1 missed setup by 2.82 ns, and 676 of its 16,065 failing endpoints had one thing in common: both ends lay in the correction engine. The placer had spread the engine over the whole core. Its multiplier rows sat in channel 1 at the north-west, its operand sources in the east strip, and its adder in channel 2, so that one operand bit (``u_correct.b_source[55]``) drove partial-product rows from x = 378 to x = 2,016 um across the SRAM rows. The east strip below the keep-out, where the plan puts the engine, held 16% cells. These runs put the engine where the data flow puts it and move the clock muxes into one fixed cluster. They are judged at placement, clock tree and global route, on the frozen RTL (9b69669) and the synthesis of route-1.

Worst route-1 endpoints by unit pair (signoff's slow SPEF)::

    108 u_correct.b_source -> u_correct.u_multiplier.rows_ii
    107 u_correct.control  -> u_correct.u_multiplier.rows_iq
    107 u_correct.b_source -> u_correct.u_multiplier.rows_qi
     91 u_correct.control  -> u_correct.u_multiplier.rows_qq
     42 u_correct.a_source -> u_correct.u_multiplier.rows_qq
     ...
     13 u_error_terms.u_bank0 -> terms_data

Changes
-------

- **Correction engine region.** Before global placement every cell whose registers all belong to ``u_core.u_correct`` joins a region that fills the east strip from the point table's halo up to the keep-out, 458 x 1,753 um (``flow/scripts/place_regions.tcl``). Synthesis flattens the design, so a gate's unit is that of the registers it feeds, found from the net names on Q. The region holds 30,322 cells (0.458 mm2) at a density of 0.57. It steers global placement only. With the region kept, legalization ran for over 15 minutes (new buffers belong to no region), so it is dropped after global placement (``flow/scripts/post_global_place.tcl``).
- **Clock cluster.** The three group muxes and both delay lines are placed and fixed before global placement in channel 2 on the centre gap, each line ending beside its mux. The ADC and SPI test muxes go to the middle of their own registers after global placement. In the first trial they were in the cluster as well, and the ADC clock then ran from its west pad to the centre and back out to the capture flops.
- **Scan chain order.** Each chain is walked in 150 um strips across the line from its scan input to its scan output pad, nearest neighbour inside a strip, so it ends beside its output pad (``flow/scripts/scan_stitch.tcl``). A plain nearest-neighbour walk from the input ended group 2's chain across the core from its north pad (route-1's ``scan_out[5]`` miss).
- **Centre gap.** With the engine in the east strip, global routing overflowed in the centre gap past rows 2 and 3, where about 180 nets (the term write data, addresses and enables of ET0 to ET3, which the term path drives from channel 2) need Metal2 and Metal4 tracks. At 100 um, Metal2 at an adjustment of 0.65 left 72 tracks there and was full, and three nets went round through the pad ring. Metal2 now keeps half its tracks at global route (``flow/scripts/route_layers.tcl``) and the gap is 200 um, taken from the west strip, which holds only the channel 0 and 1 capture (``flow/scripts/floorplan.tcl``).

Gap count on the failed global route of trial 1 (nets whose guides cross the middle of the row span)::

    centre_rows23  width  100.2 um  crossing nets M2   71 M3   42 M4  112 M5   29  tracks M2/M4 208 each
    west_rows23    width  318.7 um  crossing nets M2   60 M3   15 M4  130 M5   19  tracks M2/M4 664 each

Trials
------

========================= ========== ================ ============ ============ =============
Figure (slow unless fast) route-1    trial 1          trial 2      trial 3      Source
========================= ========== ================ ============ ============ =============
engine region             no         yes              yes          yes
test muxes                placer     cluster          own domain   own domain
centre gap                100 um     100 um           100 um       200 um
placement HPWL            4.16 m     3.62 m           3.62 m       3.76 m       GPL-0101
timing-driven growth      +14.24%    +6.27%           +6.27%       +6.75%       GPL-1014
wires over 400 um         2,368      1,989            n/a          2,084        RSZ-0037
setup at placement        -0.19 ns   met              met          met          RSZ-0094/98
latest leaf (balance)     5.81 ns    4.97 ns          4.64 ns      4.45 ns      clock_balance
balance buffers           608        395              439          394
hold buffers after tree   1,167      559              440          682
setup after tree          -0.124 ns  +0.231 ns        0.000 ns     +0.102 ns    post_cts.tcl
shift setup after tree    -0.441 ns  +0.447 ns        +0.604 ns    +0.402 ns    mode_repair
global route overflow     0          155 (3 nets)     1            0            GRT-0096
global route wirelength   7.28 m     7.59 m           n/a          7.06 m       GRT-0018
setup after GR repair     -1.89 ns   n/a              n/a          -0.733 ns    repair_timing
========================= ========== ================ ============ ============ =============

Region densities at placement (``make region-density``):

============ ======================= =======================
Region       route-1 cells (density) trial 3 cells (density)
============ ======================= =======================
west strip   0.133 mm2 (0.18)        0.006 mm2 (0.01)
south region 0.450 mm2 (0.53)        0.374 mm2 (0.41)
channel 2    0.186 mm2 (0.65)        0.127 mm2 (0.41)
channel 1    0.207 mm2 (0.56)        0.039 mm2 (0.10)
centre gap   0.017 mm2 (0.63)        0.025 mm2 (0.15)
east strip   0.131 mm2 (0.16)        0.528 mm2 (0.64)
============ ======================= =======================

Trial 3 reached 0 overflow, and setup repair on the global routes took the worst path from -1.319 to -0.733 ns (128 endpoints, TNS -57.6 ns). Hold repair then found 939 endpoints, mostly scan inputs (SCD) that read up to -1.06 ns at fast with global-route parasitics against +0.04 ns after the tree, and after 470 iterations its incremental routes stopped the step::

    [INFO RSZ-0046] Found 939 endpoints with hold violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Global routing now repairs setup, slew and capacitance only (``flow/scripts/post_global_route.tcl``), and hold is left to the repair on the routed database, whose parasitics are extracted. Run ``route-2`` is trial 3 with that step, routed to the end.

The worst path at global route reads ET0 (``u_bank0``) into its capture row in channel 1. The tree step had hung the SRAM's clock pin on a buffer 1,381 um away, chosen by its lead over the latest leaf of any group, and the capture row belongs to another group whose leaves came 0.2 ns earlier. Routed round the macro rows, that clock wire comes late. ``post_cts.tcl`` now measures the lead from the capture row's own clock, searches every group's tree and counts a driver outside the pin's channel at five times its vertical distance. That change came after route-2 and was judged at the clock tree only (trials 4 and 5).

Clock arrivals in func at slow after the tree of trial 3 (placement parasitics): ``clk`` pad output 0.42 ns, group mux outputs 0.79 to 0.82 ns, register clock pins 2.73 to 3.26 ns. Route-1 read 5.28 to 7.54 ns at sign-off.

``placement_trial3.png`` shows the placement of trial 3: the correction engine fills the east strip below the keep-out, the lanes and FIFOs the south region, and channel 1 holds little beyond the ET0-3 read registers.
