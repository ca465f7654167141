Hand-off views from route-1
===========================

The hand-off build now writes every view from the final database, reads each one back with a tool that uses it and lists them in a manifest. We ran it on the results of run ``route-1``, linked into a fresh build folder, from commit 487e549 with uncommitted changes in the tree. The IR reports of both modes were stand-in text files, because no run has written them yet.

Build
-----

The command was::

    make handoff -j 4 BUILD_DIR=<build> HANDOFF_RUN=route-1 \
      FUNC_IR_REPORT=<func stand-in> SHIFT_IR_REPORT=<shift stand-in> SCAN_CHAINS=<annotated chains> \
      -o <build>/results/6_final.gds -o <build>/results/6_final.odb

``make -n`` was checked first and started no flow stage. Without ``HANDOFF_RUN`` make stops before it builds anything. From an empty hand-off folder the build took 2 minutes 8 seconds. The three corner sessions ran side by side in about a minute, and the read-back alone took between one and two minutes.

========================== =========== ====================================================================
File                       Bytes       Made by
========================== =========== ====================================================================
hammerhead.gds             249,011,238 copy of 6_final.gds (seal ring and fill)
hammerhead.v               9,280,843   write_verilog
hammerhead_pg.v            11,738,363  write_verilog -include_pwr_gnd
hammerhead.lef             9,124       write_abstract_lef -bloat_occupied_layers
hammerhead_slow.lib        44,137      write_timing_model with the func constraints, one session a corner
hammerhead_typ.lib         44,100      write_timing_model
hammerhead_fast.lib        44,104      write_timing_model
hammerhead_slow.spef       79,307,883  OpenRCX, in the session of the corner's timing view
hammerhead_typ.spef        79,108,477  OpenRCX
hammerhead_fast.spef       79,354,871  OpenRCX
hammerhead_func.sdc        3,950       copy of constraints/func.sdc
hammerhead_shift.sdc       5,024       copy of constraints/shift.sdc
hammerhead_capture.sdc     1,466       copy of constraints/capture.sdc
hammerhead_pinout.csv      7,832       flow/scripts/pinout.tcl
hammerhead_scan_chains.txt 73,778      copy of the chain definitions (``SCAN_CHAINS``)
func_ir_report.txt         103         copy (stand-in)
shift_ir_report.txt        110         copy (stand-in)
hammerhead_readback.log    2,165       flow/scripts/handoff_readback.sh
hammerhead_manifest.txt                make handoff, with the run, commit, tree state, size and SHA-256 of each file
========================== =========== ====================================================================

The manifest of this build reads ``run route-1``, ``commit 487e5499f4c5...`` and ``tree dirty, with uncommitted changes``.

Netlists
~~~~~~~~

Both netlists keep the 374 antenna diodes, because the SPEF names their pins. Read on the flow's ``6_final.v``, which lacks them, the typical SPEF gave 2,248 warnings (374 ``instance ANTENNA_n:A not found``, 1,874 ``net ANTENNA_n not found``). The supply netlist also keeps the 359 I/O fillers and 4 corners, which carry the ring supplies and substrate ties that LVS sees. Core fillers and bond pads hold no devices and are in neither. This gives 80,531 cells in ``hammerhead.v`` and 80,894 in ``hammerhead_pg.v``. The flow's ``6_final.v`` lacks the diodes and is no longer handed off.

Parasitics
~~~~~~~~~~

The platform's OpenRCX rules (``rcx_patterns.rules``) hold a single nominal model, and neither the platform nor the flow scales it for corners. Each corner session therefore extracts with those rules and scales resistance, coupling and ground capacitance with ``adjust_rc``: by 1.11 at slow, 1.0 at typical and 0.89 at fast. The 11% is close to the max and min RC that sign-off uses on this kit. The typical SPEF equals the flow's ``6_final.spef`` apart from its date line.

======= ====== ================= ==================
Corner  Scale  Nets              Total net C (pF)
======= ====== ================= ==================
slow    1.11   80,658            1,184.65
typ     1.00   80,658            1,067.26
fast    0.89   80,658            949.86
======= ====== ================= ==================

Timing views
~~~~~~~~~~~~

The corner sessions now read their own corner's SPEF, where the old views all used the nominal one. They also skip the SDC's ``set_driving_cell`` while it is read, because ``write_timing_model`` counts the board driver into every input arc and the integrator adds its own. On ``clk`` the maximum insertion (rise) moved as follows:

======= ============ ============
Corner  Before (ns)  After (ns)
======= ============ ============
slow    6.820        7.052
typ     4.869        4.686
fast    3.716        3.225
======= ============ ============

At typical only the driver changed, which is worth 0.18 ns. At slow the 11% higher RC outweighs it.

Read-back
---------

``handoff_readback.sh`` runs each tool once and writes one line for each view. A bad exit status, a missing verdict line or a warning in the tool's log fails the view. The log of the passing build:

::

    hammerhead.lef               openroad  PASS   macro hammerhead, 3186.0 x 3186.0 um as the die, 51 pins as the ports
    hammerhead_slow.lib          openroad  PASS   cell hammerhead_slow/hammerhead, 51 pins as the ports, 148 arc sets
    hammerhead_typ.lib           openroad  PASS   cell hammerhead_typ/hammerhead, 51 pins as the ports, 148 arc sets
    hammerhead_fast.lib          openroad  PASS   cell hammerhead_fast/hammerhead, 51 pins as the ports, 148 arc sets
    hammerhead_pinout.csv        openroad  PASS   71 pads, 51 nets at the abstract's pin centres
    hammerhead.v                 yosys     PASS   hierarchy -check on the cell blackboxes, 80531 cells, 47 port bits
    hammerhead_pg.v              yosys     PASS   hierarchy -check on the cell blackboxes, 80894 cells, 51 port bits
    hammerhead.gds               klayout   PASS   top cell hammerhead, 3186 x 3186 um as the die, 311 cells, seal ring and 1760518 fill shapes
    hammerhead_slow.spef         sta       PASS   read on hammerhead.v, 55 unannotated drivers (at most 55), none partly annotated
    hammerhead_typ.spef          sta       PASS   read on hammerhead.v, 55 unannotated drivers (at most 55), none partly annotated
    hammerhead_fast.spef         sta       PASS   read on hammerhead.v, 55 unannotated drivers (at most 55), none partly annotated
    hammerhead_func.sdc          sta       PASS   read on hammerhead.v, clocks adc_clk, clk, spi_sclk
    hammerhead_shift.sdc         sta       PASS   read on hammerhead.v, clocks clk, clk_group0, clk_group1, clk_group2
    hammerhead_scan_chains.txt   sta       PASS   6 chains, 7641 flops stitched as listed, groups 0 clk_group0, 1 clk_group1, 2 clk_group2
    hammerhead_capture.sdc       sta       PASS   read on hammerhead.v, clocks clk
    func_ir_report.txt           -         COPIED 2 lines of text, not read by a tool
    shift_ir_report.txt          -         COPIED 2 lines of text, not read by a tool

    READBACK PASS: 15 views read back, 2 copied

- The abstract is read into the final database, so its size and pins are compared with the die and the ports. The pinout is compared with the abstract's pin shapes.
- The netlist without supplies is read against the Liberty of every cell, the supply netlist against blackboxes made from the cells' LEF pins.
- The 55 unannotated drivers are the 47 signal ports and 4 reserved pads, which meet their bond pads by pin overlap and have no wire, and the reserved pads' 4 open ``padres`` pins.
- The chain check traces each scan input back through buffers to the flop before it, and the last flop through one gate to its ``scan_out`` pad.

Chain definitions
~~~~~~~~~~~~~~~~~

The chain definitions that ``scan_stitch.tcl`` writes name the scan input, the scan output and the flops in order from input to output, but no group and no clock. On route-1's own file the read-back fails for that reason alone::

    hammerhead_scan_chains.txt   sta       FAIL   6 faults: chain 0 (adc_d0[0] to scan_out[0]) names no group and clock; ...

The passing build used a copy in which each chain line ends in ``# group G clock clk_groupG``, the form that the writer is to add. The scan shift simulation and the floorplan check both drop text after ``#``, so they read that form unchanged. Until a placement run writes it, ``make handoff`` fails on the chain view.

Bad views
~~~~~~~~~

Each bad view below made ``make handoff`` stop, and no manifest was left in the hand-off folder.

================================================ ============================================================================
Bad view                                         Result
================================================ ============================================================================
hammerhead.lef cut to 3,000 bytes                LEF FAIL (ODB-0292, LEF data discarded), pinout FAIL, both netlists FAIL
                                                 (47 and 51 port bits against 20 pins), Liberty FAIL on the session's errors
hammerhead.gds cut to 100 MB                     GDS FAIL, KLayout stopped at an unexpected end of file
hammerhead_typ.spef cut to 40 MB                 SPEF FAIL, sta ended with status 1 (syntax error at line 1,673,314)
two flops of chain 0 swapped                     chains FAIL, 3 faults (``_199913_/SCD is not driven by _199915_/Q``, ...)
a stale hammerhead.spef in the hand-off folder   manifest FAIL, ``no rule writes hammerhead.spef``
================================================ ============================================================================

The generators were also seen to fail. ``pinout.tcl`` on a copy of the database without the bond pad of ``irq`` stopped with ``PINOUT FAIL: pad u_pad_irq.u_cell touches 0 bond pads``, and on a missing database with ``cannot read``. A corner session given a missing rules file stopped with ``HANDOFF VIEWS FAIL``, and make removed that corner's views.

Not checked
-----------

- The IR reports were stand-ins, and the read-back only checks that each holds text.
- The timing views are checked for their pins and arcs, not for their values, so a corner swapped between files would pass.
- The supply netlist was checked against LEF pins only. No LVS was run on it.
- The corner scaling is one factor for every layer, not a corner rule deck.
- ``doc/pinout.rst`` was generated from route-1 (``make pinout-doc``) and must be regenerated from the final run.
