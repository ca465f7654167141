Touchup-6: a second repair on route-6's routed database (not in the flow)
=========================================================================

``flow/scripts/route_touchup.tcl`` (``make touchup``) was run at 8 threads on a copy of route-6's build folder (``runs/route_6.rst``). It repairs once more on the repair stage's extraction of the final wires, estimating the nets that it changes from placement with a setup margin of 0.1 ns, removes the wires of only those nets, routes them among the kept wires, fills, extracts and times every mode::

    Touch-up before, func, slow: setup WNS -0.412 ns, TNS -1.908 ns, hold WNS 0.138 ns, TNS 0.000 ns
    Touch-up estimate, func, slow: setup WNS 0.084 ns, TNS 0.000 ns, hold WNS 0.138 ns, TNS 0.000 ns
    Touch-up estimate, func: 0 setup and 0 hold endpoints failing, 12 slew and 4 capacitance violations
    Touch-up cells: 45 added, 9 resized, 6 moved
    [INFO GRT-0009] rerouting 107 nets.
    Touch-up nets routed again: 121
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Nets without wires: u_pad_reserved_n1_bond u_pad_reserved_n0_bond u_pad_reserved_e1_bond u_pad_reserved_e0_bond
    [ERROR FLW-0956] The touchup route left 0 routing violations, 0 antenna nets or 4 unrouted nets.

The route of the 121 nets converged with no violation and no antenna net in about 7 minutes. The stage then stopped on the four nets that join each reserved pad to its bond pad by overlap, which have no wires by design; the check now leaves out nets between pad cells alone, and the stage no longer runs the reserved pad step a second time. The rest of the stage (fill, write, extraction, timing of every mode) was run on the failed database in a session of those commands::

    Touchup, func, slow: setup WNS -0.788 ns, TNS -7.458 ns, hold WNS 0.138 ns, TNS 0.000 ns
    Touchup, func: 22 setup and 0 hold endpoints failing, 12 slew and 4 capacitance violations
    Touchup, capture, fast: setup WNS 3.698 ns, TNS 0.000 ns, hold WNS 0.053 ns, TNS 0.000 ns
    Touchup, shift, fast: setup WNS 3.227 ns, TNS 0.000 ns, hold WNS 0.053 ns, TNS 0.000 ns

The touch-up made setup worse: -0.788 ns on 22 endpoints, against -0.412 ns on 7 before it. Its estimate (+0.084 ns) missed the routed result by 0.87 ns, more than the repair stage's own miss (+0.30 to -0.41 ns), so the placement estimate of a changed net on this design is not a basis for the last repair. The stage is therefore not part of the flow; ``make touchup`` keeps it runnable. The failing paths after it were not read, the final database was not checked with ``signoff``, and the corrected stage (pad-to-pad nets left out of the check) has not been run as a whole.
