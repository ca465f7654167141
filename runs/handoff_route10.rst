Hand-off views from route-10
============================

The hand-off views were built from route-10's final database by ``make handoff HANDOFF_RUN=route-10`` in the checkout of 4195413 that made the layout, after ``make func-ir`` and ``make shift-ir`` had written their reports. It took 3 minutes 56 seconds. The manifest reads ``run route-10``, ``commit 4195413c9234...`` and ``tree clean``.

========================== =========== =========================================================
File                       Bytes       Made by
========================== =========== =========================================================
hammerhead.gds             251,142,684 copy of 6_final.gds (seal ring and fill)
hammerhead.v               9,323,828   write_verilog
hammerhead_pg.v            11,844,705  write_verilog -include_pwr_gnd
hammerhead.lef             9,124       write_abstract_lef -bloat_occupied_layers
hammerhead_slow.lib        43,812      write_timing_model with the func constraints, one session a corner
hammerhead_typ.lib         43,780      write_timing_model
hammerhead_fast.lib        43,780      write_timing_model
hammerhead_slow.spef       80,924,376  OpenRCX, capacitance scaled by 1.12, resistance nominal
hammerhead_typ.spef        80,940,693  OpenRCX
hammerhead_fast.spef       80,976,976  OpenRCX, capacitance scaled by 0.88, resistance nominal
hammerhead_func.sdc        3,950       copy of constraints/func.sdc
hammerhead_shift.sdc       5,609       copy of constraints/shift.sdc
hammerhead_capture.sdc     1,466       copy of constraints/capture.sdc
hammerhead_pinout.csv      7,264       flow/scripts/pinout.tcl
hammerhead_scan_chains.txt 73,859      copy of the chain definitions of the run
func_ir_report.txt         1,996       copy of ``make func-ir``'s report (whole 512-point sweep)
shift_ir_report.txt        1,943       copy of ``make shift-ir``'s report
hammerhead_readback.log    2,177       flow/scripts/handoff_readback.sh
========================== =========== =========================================================

The read-back ended::

    hammerhead_slow.spef         sta       PASS   read on hammerhead.v, 55 unannotated drivers (at most 55), none partly annotated
    hammerhead_scan_chains.txt   sta       PASS   6 chains, 7650 flops stitched as listed, groups 0 clk_group0, 1 clk_group1, 2 clk_group2
    READBACK PASS: 15 views read back, 2 copied

The views carry route-10's one open item, the slew of bank 0's ``A_CLK`` at fast (0.3836 ns against 0.38). As before, the timing views are checked for their pins and arcs, not their values.
