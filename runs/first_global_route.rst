First clock tree and global route
=================================

Run ``grt-trial`` took the ``place-stitch`` placement through the clock tree and global route with the stage settings in ``flow/config_route.mk`` and ``flow/route.mk``. These are not yet part of the flow: the run used a configuration in its build folder that includes ``flow/config.mk`` and then ``flow/config_route.mk``, and ``make cts grt``. Timing is ``func`` at the slow corner with the propagated tree, 5% derates and 0.3 ns uncertainty.

Global routing fits with room to spare::

    Metal2          482001        158869           32.96%             0 /  0 /  0
    Metal3         1020816        283809           27.80%             0 /  0 /  0
    Metal4         1188763        159182           13.39%             0 /  0 /  0
    Metal5         1430787        170694           11.93%             0 /  0 /  0
    Total          4122367        771429           18.71%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6940324 um

Timing does not::

    global route report_tns
    tns max -185.03
    global route report_wns
    wns max -2.17

The cause is the clock tree, not the logic. The placed design met the period with ideal clocks (``first_placement.rst``), and the tree now spreads the ``clk`` sinks by more than 2.5 ns::

    Clock clk
       5.32 source latency _198049_/CLK ^
      -2.81 target latency _198027_/CLK ^
       2.64 setup skew

``adc_clk`` shows 1.11 ns of skew the same way. The worst paths are the removal check at the core reset synchronizer's output, the ADC inputs into the capture flops and ``clk`` register paths whose launch clock arrives late. Among the tree settings, obstruction avoidance is off and the branches are padded afterwards by ``flow/scripts/clock_balance.tcl``, and the SRAM clock pins are moved onto the register tree around the builder (``flow/scripts/pre_cts.tcl``), so those steps are where the next run looks first.

============ ============= ========= ========== ======== ===================
Run          Stage         WNS (ns)  TNS (ns)   Overflow clk setup skew (ns)
============ ============= ========= ========== ======== ===================
place-stitch placement     0.00      0.00       n/a      ideal clocks
grt-trial    global route  -2.17     -185.03    0        2.64
============ ============= ========= ========== ======== ===================

Not run: detailed routing, hold at the fast corner, shift and capture timing, the GDS and the whole sign-off run.
