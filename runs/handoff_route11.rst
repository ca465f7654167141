Hand-off views from route-11
============================

The hand-off views were built from route-11's final database by ``make handoff HANDOFF_RUN=route-11`` in the checkout of a21d083 that made the layout, after ``make func-ir`` and ``make shift-ir`` had written their reports, with the same ``-o`` on the touch-up's database as the layout (``route_11.rst``). It took 4 minutes 5 seconds. The manifest reads ``run route-11``, ``commit a21d08388e20...`` and ``tree clean``.

========================== =========== =========================================================
File                       Bytes       Made by
========================== =========== =========================================================
hammerhead.gds             251,131,424 copy of 6_final.gds (seal ring and fill)
hammerhead.v               9,323,907   write_verilog
hammerhead_pg.v            11,844,814  write_verilog -include_pwr_gnd
hammerhead.lef             9,124       write_abstract_lef -bloat_occupied_layers
hammerhead_slow.lib        43,812      write_timing_model with the func constraints, one session a corner
hammerhead_typ.lib         43,780      write_timing_model
hammerhead_fast.lib        43,780      write_timing_model
hammerhead_slow.spef       80,925,794  OpenRCX, capacitance scaled by 1.12, resistance nominal
hammerhead_typ.spef        80,942,151  OpenRCX
hammerhead_fast.spef       80,978,433  OpenRCX, capacitance scaled by 0.88, resistance nominal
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

    hammerhead.gds               klayout   PASS   top cell hammerhead, 3185 x 3185 um as the die, 310 cells, seal ring and 1770873 fill shapes
    hammerhead_slow.spef         sta       PASS   read on hammerhead.v, 55 unannotated drivers (at most 55), none partly annotated
    hammerhead_scan_chains.txt   sta       PASS   6 chains, 7650 flops stitched as listed, groups 0 clk_group0, 1 clk_group1, 2 clk_group2
    READBACK PASS: 15 views read back, 2 copied

The netlists grew by the one pin buffer (79 and 109 bytes against route-10), and the LEF, the SDCs, the pinout and the chain definitions are the same size. As before, the timing views are checked for their pins and arcs, not their values.
