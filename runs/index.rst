Runs
====

================== ============= ========= ============ ========== ========= ======== ======= ======== =============================
Run                Commit        Stage     WNS (ns)     TNS (ns)   Hold (ns) Overflow DRC     Area     Record
================== ============= ========= ============ ========== ========= ======== ======= ======== =============================
synth-lanes        843f2c5       synthesis n/a          n/a        n/a       n/a      n/a     0.98 mm2 first_synthesis.rst
place-scan-1       after 26f7d17 placement -1.55        -153.31    n/a       24.2%    n/a     0.98 mm2 first_placement.rst
place-scan-3       after 26f7d17 placement 0.00         0.00       -0.63     24.2%    n/a     0.95 mm2 first_placement.rst
place-stitch       0febdee       placement 0.00         0.00       n/a       24.2%    n/a     0.95 mm2 first_placement.rst
grt-trial          94c9d78       global rt -2.17        -185.03    n/a       0        n/a     n/a      first_global_route.rst
route-pilot        f876915+      sign-off  -3.98        -685.6     -0.56     0        4,044   1.23 mm2 route_pilot.rst
route-1            4b1869c       sign-off  -2.82        -662.1     -0.46     0        141     1.29 mm2 route_1.rst
closure-trial-1    d3ae2ad-      global rt n/a          n/a        n/a       155      n/a     n/a      closure_1.rst
closure-trial-2    d3ae2ad-      global rt n/a          n/a        n/a       1        n/a     n/a      closure_1.rst
closure-trial-3    d3ae2ad       global rt -0.733       -57.6      n/a       0        n/a     1.21 mm2 closure_1.rst
route-2            c31a839       det route -0.750 (GR)  -57.6 (GR) n/a       0        147 DRT n/a      route_2.rst
eco-route-1        6720564-      ECO       -2.709       -104.8     +0.008    0        n/a     n/a      eco_route1.rst
route-3            cb0e0aa       sign-off  -0.562       -2.80      -0.054    0        n/a     1.23 mm2 route_3.rst
route-3-c2         611dd66       global rt -0.068       -0.07      n/a       0        n/a     n/a      route_3.rst
route-4            7f008d0       sign-off  -1.211       -14.81     -0.002    0        n/a     1.29 mm2 route_4.rst
eco-route-4        fc28340+      sign-off  -0.207       -0.23      +0.056    0        n/a     1.29 mm2 eco_route4.rst
route-5            4666b5f+      sign-off  -0.419       -1.89      +0.057    0        n/a     1.29 mm2 route_5.rst
route-6            26feee6       sign-off  -0.419       -1.89      +0.057    0        0       1.29 mm2 route_6.rst
touchup-6          b88df67       ECO       -0.788       -7.46      +0.053    0        n/a     n/a      touchup_6.rst
grt-7b             581a938       global rt -0.087       -0.09      n/a       0        n/a     n/a      route_7.rst
route-7            581a938       sign-off  -0.139       -0.14      +0.058    0        0       1.29 mm2 route_7.rst
touchup-7          581a938+      sign-off  +0.028       0.00       +0.075    0        n/a     n/a      route_7.rst
touchup-8a         4ee08be       ECO       -0.059       n/a        +0.075    0        n/a     n/a      route_8.rst
touchup-8b         b4f54e6       ECO       +0.015       0.00       +0.075    0        n/a     n/a      route_8.rst
route-8            ba96ff8       sign-off  +0.015       0.00       +0.075    0        0       1.29 mm2 route_8.rst
diodes-8           d3827b8       sign-off  +0.039       0.00       +0.072    0        n/a     1.29 mm2 diodes_trial.rst
feed-8             cf2087f       sign-off  +0.009       0.00       +0.080    0        n/a     1.29 mm2 feed_trial.rst
diodes-feed-8      cf2087f       sign-off  +0.038       0.00       +0.069    0        0       1.29 mm2 feed_trial.rst
route-8b           ba96ff8       GDS       -0.018       -0.018     +0.160    0        n/a     n/a      power_route8.rst
tree-T9            9da4c45-      tree      +0.474       0.00       +0.052    n/a      n/a     1.23 mm2 tree_trials.rst
tree-T12           cd88cab-      tree      -0.004       -0.005     +0.050    n/a      n/a     1.25 mm2 tree_trials.rst
power-1            5116303       GDS       -0.075       -0.075     +0.096    0        n/a     n/a      power_1.rst
route-9            5683a85       sign-off  -0.311       -0.73      +0.048    0        0       1.28 mm2 route_9.rst
route-10           4195413       sign-off  +0.138       0.00       +0.042    0        0       1.28 mm2 route_10.rst
pins-10            30a8d7e       ECO       +0.019       0.00       +0.042    0        n/a     1.28 mm2 route_10.rst
route-11           8372aa5       sign-off  +0.019       0.00       +0.042    0        0       1.28 mm2 route_11.rst
================== ============= ========= ============ ========== ========= ======== ======= ======== =============================

Area is standard-cell area with flops counted as scan flops.
Overflow at placement is the placer's estimate of overflowed routing tiles; at global route and later it is the global router's overflow.
At sign-off, WNS and TNS are setup at the slow corner in func, hold is the worst of every mode and corner, DRC counts the kit deck's markers and area is the cell area after routing.
``route-pilot`` ran from the flow scripts of f876915 with stage settings that landed in the next commit. The closure trials 1 and 2 ran steps of d3ae2ad before it was complete (their differences are in the record), and trial 3 is d3ae2ad itself, judged at global route. Their area is the cell area after the clock tree. ``route-2`` gives the global-route figures of its setup-only repair and the router's own violation count when its detailed route was stopped in iteration 17. ``eco-route-1`` is the repair stage on route-1's routed database, with an earlier state of the script and its own extraction. ``route-3`` gives the figures of ``signoff run --only`` on its database after the repair stage on the routed database (timing and layout items; the record also gives those from before it), and ``route-3-c2`` is the tree step of 611dd66 on route-3's placement, judged at global route. ``route-4`` gives the figures of ``signoff run --only`` on its database after the repair stage (every item but the RTL-only ones, ``equiv`` and ``rtl``). ``eco-route-4`` is the repair stage of fc28340 on route-4's first detailed route (flow 7f008d0 otherwise), checked with the same ``signoff run --only`` items. ``route-5`` ran on 4666b5f from a clean build folder; its repair stage was resumed from its failed database with the step of c47503d (``route_5.rst``), and ``drc`` had not ended when it was recorded. ``route-6`` is a whole ``make signoff`` on a clean checkout of 26feee6 (flow 4666b5f with c47503d), which reproduced route-5 and ran the kit's decks on the fill of 8d82ea8 (``route_6.rst``). ``touchup-6`` is ``make touchup`` on a copy of route-6's build folder, timed by the stage's own extraction (``touchup_6.rst``). ``grt-7b`` is the tree and global route steps of 581a938 on a copy of route-6's build folder at 6 threads, routed on to the repair stage with the same figures as route-7. ``route-7`` is a whole ``make signoff`` on a clean checkout of 581a938. ``touchup-7`` is the touch-up stage of b88df67 on a copy of grt-7b's repaired database, with its tail run in a session of its own after FLW-0956, checked by ``signoff run`` apart from ``make signoff`` (``route_7.rst``). ``touchup-8a`` and ``touchup-8b`` are the touch-up stage of 4ee08be (one round, 4 threads) and of b4f54e6 (two rounds, 6 threads) on copies of route-7's repaired database, timed by ``signoff run --only slack,clocks,electrical`` in their own output folders. ``route-8`` is a whole ``make signoff`` on a clean checkout of ba96ff8, the run of release 1.0. The bad-input twins, the group mux margin, the antenna decks on the GDS and the hand-off views of release 1.0.1 were run later on its database (``checks_route8.rst``). ``diodes-8`` is the tree stage and everything after it with the SRAM input diodes of d3827b8, on a copy of route-8's placement at 8 threads, checked by ``signoff run --only`` with 11 items and no ``drc``. ``feed-8`` and ``diodes-feed-8`` are the touch-up stage of cf2087f and everything after it on copies of the repaired databases of route-8 (6 threads) and diodes-8 (8 threads, ``SRAM_DIODES=1``), checked by ``signoff run --only`` with 10 and 15 items (``feed_trial.rst``). ``route-8b`` is ``make gds FLOW_THREADS=8`` on a clean checkout of ba96ff8, which rebuilt route-8's database for the power measurement of release 1.1; its figures are the flow's own timing after the touch-up, line for line route-8's, and ``signoff`` power gave 51.079 mW (``power_route8.rst``). ``tree-T9`` and ``tree-T12`` are the tree stage alone on copies of route-8's and power-1's placed databases, with the tree stage's own timing on placement parasitics (``tree_trials.rst``). ``power-1`` is ``make gds FLOW_THREADS=6`` on a clean checkout of 5116303, checked by ``signoff run --only slack,clocks,electrical,power`` on its final database (``power_1.rst``). ``route-9`` is ``make gds FLOW_THREADS=10`` on a clean checkout of 5683a85, then ``make signoff FLOW_THREADS=10 SIGNOFF_CORES=12`` in the same checkout after a pull to c56f52f, which changed no stage input; its figures are the whole run's, and the record also gives those of ``signoff run --only`` with the configuration of e9ed6b2 (``route_9.rst``). ``route-10`` is ``make gds FLOW_THREADS=10`` on a clean checkout of 98e520e, pulled to 4195413 before the routed-database stages, with the touch-up and the lines after it run by hand after the first touch-up stopped (``route_10.rst``); ``signoff run`` and the own checks ran on its files in the same checkout. ``pins-10`` is ``make macro-pins FLOW_THREADS=4`` of 30a8d7e on route-10's routed database, with the figures of ``signoff run --only lock,design,electrical,slack`` on its database. ``route-11`` is ``make gds FLOW_THREADS=10 -o build/hammerhead/results/5_4_touchup.odb`` of 8372aa5 on a copy of route-10's checkout and build folder, which ran the SRAM pin step, finishing, seal ring and fill on route-10's touch-up database; ``signoff run`` and the own checks ran on its files in the same checkout (``route_11.rst``).
