Hand-off views from route-8
===========================

The hand-off of release 1.0 was built from route-8's final database, in the clean checkout of ba96ff8 that ran ``make signoff``. The views were written while the own checks of that run went on, and the IR reports were copied once the checks had written them::

    make -j 4 <every view but the IR reports> HANDOFF_RUN=route-8 -o <results>/6_final.gds -o <results>/6_final.odb
    make handoff HANDOFF_RUN=route-8 -o <results>/6_final.gds -o <results>/6_final.odb

The views took 51 seconds at four jobs, and the IR reports, read-back and manifest 1 minute 4 seconds more.

========================== =========== ====================================================================
File                       Bytes       Made by
========================== =========== ====================================================================
hammerhead.gds             250,865,566 copy of 6_final.gds (seal ring and fill)
hammerhead.v               9,339,112   write_verilog
hammerhead_pg.v            11,836,112  write_verilog -include_pwr_gnd
hammerhead.lef             9,124       write_abstract_lef -bloat_occupied_layers
hammerhead_slow.lib        43,674      write_timing_model with the func constraints, one session a corner
hammerhead_typ.lib         43,633      write_timing_model
hammerhead_fast.lib        43,632      write_timing_model
hammerhead_slow.spef       81,789,530  OpenRCX, R and C scaled by 1.11, in the session of the corner's timing view
hammerhead_typ.spef        81,583,732  OpenRCX
hammerhead_fast.spef       81,834,888  OpenRCX, R and C scaled by 0.89
hammerhead_func.sdc        3,950       copy of constraints/func.sdc
hammerhead_shift.sdc       5,024       copy of constraints/shift.sdc
hammerhead_capture.sdc     1,466       copy of constraints/capture.sdc
hammerhead_pinout.csv      7,264       flow/scripts/pinout.tcl
hammerhead_scan_chains.txt 73,778      copy of the chain definitions of the run
func_ir_report.txt         1,990       copy of ``make func-ir``'s report
shift_ir_report.txt        1,942       copy of ``make shift-ir``'s report
hammerhead_readback.log    2,175       flow/scripts/handoff_readback.sh
hammerhead_manifest.txt                make handoff, with the run, commit, tree state, size and SHA-256 of each file
========================== =========== ====================================================================

The manifest reads ``run route-8``, ``commit ba96ff8345ef...`` and ``tree clean``.

Read-back
---------

::

    view                         tool      result detail
    hammerhead.lef               openroad  PASS   macro hammerhead, 3186.0 x 3186.0 um as the die, 51 pins as the ports
    hammerhead_slow.lib          openroad  PASS   cell hammerhead_slow/hammerhead, 51 pins as the ports, 146 arc sets
    hammerhead_typ.lib           openroad  PASS   cell hammerhead_typ/hammerhead, 51 pins as the ports, 146 arc sets
    hammerhead_fast.lib          openroad  PASS   cell hammerhead_fast/hammerhead, 51 pins as the ports, 146 arc sets
    hammerhead_pinout.csv        openroad  PASS   71 pads, 51 nets at the abstract's pin centres
    hammerhead.v                 yosys     PASS   hierarchy -check on the cell blackboxes, 81847 cells, 47 port bits
    hammerhead_pg.v              yosys     PASS   hierarchy -check on the cell blackboxes, 82210 cells, 51 port bits
    hammerhead.gds               klayout   PASS   top cell hammerhead, 3186 x 3186 um as the die, 309 cells, seal ring and 1756982 fill shapes
    hammerhead_slow.spef         sta       PASS   read on hammerhead.v, 55 unannotated drivers (at most 55), none partly annotated
    hammerhead_typ.spef          sta       PASS   read on hammerhead.v, 55 unannotated drivers (at most 55), none partly annotated
    hammerhead_fast.spef         sta       PASS   read on hammerhead.v, 55 unannotated drivers (at most 55), none partly annotated
    hammerhead_func.sdc          sta       PASS   read on hammerhead.v, clocks adc_clk, clk, spi_sclk
    hammerhead_shift.sdc         sta       PASS   read on hammerhead.v, clocks clk, clk_group0, clk_group1, clk_group2
    hammerhead_scan_chains.txt   sta       PASS   6 chains, 7641 flops stitched as listed, groups 0 clk_group0, 1 clk_group1, 2 clk_group2
    hammerhead_capture.sdc       sta       PASS   read on hammerhead.v, clocks clk
    func_ir_report.txt           -         COPIED 25 lines of text, not read by a tool
    shift_ir_report.txt          -         COPIED 25 lines of text, not read by a tool
    READBACK PASS: 15 views read back, 2 copied

This is the first hand-off that carries measured IR reports. Both name their activity source, the peak window and its power, the six sources per rail and the worst pin of each rail, against 2% of 1.2 V:

::

    VDD  func   60.5 mW  11.68 mV  0.97%  FILLER_200_2127 (1372.32, 1111.32, Metal1)
    VSS  func   60.5 mW   9.06 mV  0.75%  FILLER_184_2141 (1378.32, 1047.06, Metal1)
    VDD  shift  93.9 mW  10.53 mV  0.88%  clkbuf_5_26_0_clk_group2_regs (2254.32, 1935.87, Metal1)
    VSS  shift  93.9 mW   8.68 mV  0.72%  FILLER_184_2141 (1378.32, 1047.06, Metal1)

The func activity is the bench's workload run on the final netlist, cut to points 0 to 63 (82 exchanges at a dwell of 32 sets), with a peak window of 100 cycles at 60.47 mW; the shift activity is the scan shift simulation through every chain, with a peak window at 93.90 mW. Both reports rest on the typical Liberty and are estimates.

In the timing views the largest insertion delay of ``clk`` (rising edge, ``max_clock_tree_path``) is 4.78 ns at slow, 3.02 ns at typical and 2.00 ns at fast (route-1: 7.05, 4.69 and 3.23 ns).

Release 1.0.1
-------------

Release 1.0 scaled the corner parasitics' resistance and capacitance by 1.11 and 0.89, while ``signoff`` times the kit with the nominal resistance and the capacitance scaled by 1.12 and 0.88. 9b586ed makes the hand-off do the same, and the corner views were built again from route-8's final files in a clean checkout of 27a4996::

    make -j 4 handoff HANDOFF_RUN=route-8 -o <results>/6_final.gds -o <results>/6_final.odb \
      -o <results>/scan_chains.txt -o <func_ir>/func_ir_report.txt -o <shift_ir>/shift_ir_report.txt

It took 1 minute 41 seconds. Only the corner files changed:

==================== =========== ===========
File                 Bytes 1.0   Bytes 1.0.1
==================== =========== ===========
hammerhead_slow.lib  43,674      43,673
hammerhead_fast.lib  43,632      43,630
hammerhead_slow.spef 81,789,530  81,567,208
hammerhead_fast.spef 81,834,888  81,622,383
==================== =========== ===========

The other files have the same checksums as in release 1.0, apart from the typical SPEF, which differs only in its ``*DATE`` line. The read-back gave the same 15 lines and 2 copies, and the manifest reads ``run route-8``, ``commit 27a49969f877...`` and ``tree clean``. The output delay of ``spi_miso`` at the smallest load moved from 7.212 to 7.210 ns in the slow view and from 2.762 to 2.774 ns in the fast view. The fast view keeps fast delays (2.77 ns against 7.21 ns at slow), so writing one corner a session holds.

Not checked
-----------

- The timing views are checked for their pins and arcs, not for their values, so a corner swapped between files would pass.
- The supply netlist was checked against LEF pins only. No LVS was run on it.
- The bad views of ``runs/handoff_route1.rst`` were not run again.
