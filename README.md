# Hammerhead-IFR

Hammerhead-IFR is the IF detector and error-correction chip of a two-port vector network analyzer, in IHP SG13G2. It takes four 14-bit receivers (a1, b1, a2, b2) from a DDR ADC at 50 MS/s, mixes each against a shared NCO, waits until 16-sample block sums agree, accumulates a windowed dwell, and applies six-term error correction in block floating point. The corrected S-parameters go to an on-chip trace that the host reads over SPI, while a four-phase handshake steps the synthesizer through the sweep. The chip is one flat level, `hammerhead`, with its 71-pad ring, nine SRAM macros and a 103 MHz core.

![Routed design of run route-7, signal routing on Metal2 to Metal5](runs/layout.png)

## Targets and results

The design is not signed off. Figures come from the runs and commits named in each row, and the runs are recorded in `runs/` (`runs/index.rst` lists them). The newest whole run is `route-7`: `make signoff` on a clean checkout of 581a938 with an empty build folder (8 threads, `runs/route_7.rst`), 3 hours 26 minutes from RTL to the last own check. It ended `SIGNOFF FAIL`: 24 items passed, `rtl` failed on 3,740 registers after the repair stage's scan input delay step (cause not found), `record` on the route-6 figures in `runs/signoff.csv` (since renewed), and `routing`, `slack`, `clocks` and `electrical` are open. Of the own checks, the func IR check failed because its gate-level workload run failed on the final netlist; the others passed. The touch-up stage, run on the same database (`touchup-7`), met setup in every mode in `signoff`'s timing (+0.028 ns) and is in the flow since 903a26a, but no whole run has used it yet.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Logic cells (buffers and ties aside) | planned 31,000; at most 93,000 (1.5 x the locked 62,000) | 51,386 at LANES=2 (55,957 at LANES=4) | place-scan-3, synth-lanes | 0febdee, 843f2c5 |
| Utilization at floorplan, scan flops in | 53% | 52.36% with the netlist's own flop cells (53.06% with every flop counted as `sg13g2_sdfrbp_1`) | route-6, `make check-floorplan` | 26feee6 |
| Core and die | core-limited, square; die at most 10,150,596 um2 | core 2,486 um (2,485.4 as placed), die 3,186 um, 10,150,596 um2 | route-1 | 4b1869c |
| Setup, func and capture, slow, 5% OCV | no negative slack | -0.139 ns, 1 endpoint after the repair stage (-0.850 ns before it); +0.028 ns after the touch-up on the same database | route-7, touchup-7 (`signoff run` apart) | 581a938, 581a938 + touch-up |
| Hold, func, slow and fast | no negative slack | met, +0.058 ns at fast after the repair stage (-0.40 ns at slow before it); +0.075 ns after the touch-up | route-7, touchup-7 | 581a938 |
| Setup and hold, shift | no negative slack | met in shift and capture at both corners | route-7 | 581a938 |
| Latest clock leaf, func, slow | 3.0 ns (own aim) | latest leaf 5.006 ns after the balance (placement parasitics; route-6: 5.307 ns) | route-7 | 581a938 |
| Shift group offsets (R9) | at least 3 ns a step at fast | 3.80 and 3.64 ns (slow 8.55 and 8.43 ns) | route-7, `make group-offsets` | 581a938 |
| Static IR drop, func, 1.25 x peak | 2% per rail | VDD 0.85%, VSS 0.63% (peak window 61.32 mW, estimate); route-7: no figure, the workload run failed on its netlist | route-6, route-7, `make func-ir` | 26feee6, 581a938 |
| Static IR drop, func workload | 1.6% at the workload's power | 0.44% on the worst rail at 51.1 mW | route-7 | 581a938 |
| Static IR drop, shift, 1.25 x peak | 2% per rail | VDD 0.88%, VSS 0.72% (peak window 93.87 mW, estimate) | route-7, `make shift-ir` | 581a938 |
| Hold buffers | under 8% of cell area | 1.56% (1,231 delay cells) | route-7, `make hold-buffers` | 581a938 |
| Shift groups | a third of the flops within one, none above 40% | 2,547 / 2,547 / 2,547 (33.3% each) | route-6, `make check-floorplan` | 26feee6 |
| Scan chains | six, equal within one flop | 1,273 or 1,274 flops; shift simulation passes on the final netlist | route-6, `make scan-sim` | 26feee6 |
| Lost samples, every receiver at 50 MS/s | 0 | 0, from the bench's pin monitors, and LOST agrees | verify | 113ceb5 |
| Write latency, dwell end to trace write | at most 120 cycles | 100, from the pin monitors, and LATENCY agrees | verify | 113ceb5 |
| Settle latency, block end to first dwell sample | at most 8 cycles | 3, from the pin monitors, and LATENCY agrees | verify | 113ceb5 |
| Bench on RTL and on both netlists | every run passes | RTL pass (verify, also at 18baebc); netlists pass (gatesim 14 of 14); the own func IR check's workload run fails on route-7's final netlist | verify, route-7 | 113ceb5, 18baebc, 581a938 |
| Coverage | 90% of lines and of branches | 100% lines, 98.99% branches | verify | 113ceb5 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | verify | 113ceb5 |
| DRC and LVS | clean | DRC clean: the kit's KLayout rules and density deck give no marker on the GDS with seal ring and fill; LVS 26 of 26 items | route-6, route-7 (whole `make signoff`) | 26feee6, 581a938 |

`verify` is `make verify` (`signoff run --only lock,design,bench,coverage,mutants`) on the frozen RTL with the bench of 113ceb5, run again at 18baebc with the bond pads in the RTL (same figures). The own checks of route-4 ran by their make targets with the paths of its build folder, from a checkout of 7f008d0; on route-5, `make hold-buffers`, `top-layer`, `check-floorplan` and `group-offsets` ran the same way, and the rows of the other own checks still name route-4. `4666b5f + c47503d` is route-5's flow: its repair stage was resumed after FLW-0944 with the step that c47503d adds (`runs/route_5.rst`).

## Status

RTL freeze is declared at commit 9b69669. Since then only the pad wrappers have changed (18baebc): each holds its bond pad cell, which has no logic, so that the synthesized netlist holds the 71 bond pads that the floorplan places. At 53% utilization the frozen netlist gives a core of 2,486 um and a die of 3,186 um (die area 10,150,596 um2, the specification's outline goal).

Closed:

- Specification (`doc/interface.rst`), plan with the derived sizes and budgets (`doc/plan.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Bit-exact reference model with 35 self-tests, and the generated test data in `tests/cases/`.
- Full RTL at LANES=2, chosen at the first synthesis (`runs/first_synthesis.rst`), frozen at 9b69669.
- Self-checking top-level testbench of seven runs. Its figures come from monitors on the pins, and the chip's LOST and LATENCY registers must agree with them. The bench, coverage and mutant checks of `signoff` pass (`runs/mutants.rst`), also with the bond pads in the RTL (18baebc).
- The flow from RTL to GDS with seal ring and fill, from make (`make gds`), and the hand-off (`make handoff HANDOFF_RUN=<run>`: GDS, netlists with and without supplies, abstract LEF, Liberty and SPEF per corner, SDC per mode, pinout, chain definitions and both IR reports, each read back once by a tool that uses it, with a manifest). Built and read back on route-1 (`runs/handoff_route1.rst`).
- Floorplan by data flow: the correction engine is steered into a 627 um east strip, the measurement logic (capture, FIFOs, lanes, NCO, window and settling controller) into one region below the trace row, the group clock muxes and delay lines form one fixed cluster, and the centre gap is sized from its crossing count (`runs/closure_1.rst`, `runs/route_3.rst`, `runs/route_4.rst`, `make region-density`). Route-4 routes clean and its chains end at their pads, so shift setup is met.
- The repair stage on the routed database is part of `make route`, followed since 903a26a by the touch-up stage (`flow/scripts/route_touchup.tcl`). On route-7 the repair stage met hold in every mode at both corners, the scan inputs of capture and shift included (worst +0.058 ns at fast), and the touch-up on its database met setup as well (`touchup-7`, +0.028 ns at slow).
- `equiv` with the bond pads in the RTL pad wrappers passes on route-5, route-6 and route-7, and LVS on their GDS. `rtl` passed on route-5 and route-6 (see Open for route-7).
- The project's own checks, each with a bad-input run that fails as it should: floorplan and scan targets, placed-design checks, scan shift simulation on the final netlist, four-state reset check, func IR and shift IR at 1.25 times peak, hold-buffer area, top layer of signal wires and the shift group offsets. All of them passed on route-6; on route-7 all but the func IR check passed.
- DRC is closed: on route-6 and route-7 the kit's decks give no marker. Before it, route-1's 141 markers at the pad straps were fixed in 20d09d4, and the off-grid pad strap edges that route-3's main deck showed (680 TopVia2 and 50 TopMetal2 markers) in 6e12dc0. The Metal2 coverage of the two 800 um windows at the north-east corner was under 25% (M2Fil.h, 24.10% and 24.63% on route-4), because the keep-out takes no metal. Since 8d82ea8 the fill uses gap fill after the 4.4 um tiles near the keep-out and fills the widest I/O filler, and on route-4's layout the windows reach 27.45% and 31.43%; the kit's density deck then reports no violation and its fill-rule tables no marker. On route-6 the `drc` item ran on this fill and found nothing.

Open (each stands in `signoff/pending` with its figure):

- Setup is not closed in a whole run (`slack`). On route-7 func setup at slow misses by 0.139 ns on one endpoint, a path of about 35 cells with wire buffers. Route-6's worst path, a lane register below the trace row whose net had to go round the row, is cured by sizing every register that drives a row crossing at global route. The touch-up stage, run on route-7's repaired database, repairs once more on the extraction of the final wires and reroutes only the 90 nets it changes; `signoff` then reads +0.028 ns setup and +0.075 ns hold (`touchup-7`, `runs/route_7.rst`). On route-6 the same stage had made setup worse (-0.788 ns, `runs/touchup_6.rst`), because the registers at the row crossings were then still small.
- Slew (`electrical`): six pins at slow, all on one two-pin net from `_135456_` (`sg13g2_o21ai_1`, the only size of that cell) that carries 204 fF of wire once routed (worst 3.053 ns against 2.507 ns). Neither repair stage sees it, since both estimate a net they change from placement. The one capacitance pin of route-7 (303 fF) is gone after the touch-up.
- `rtl` fails on route-7: 3,740 of 7,907 registers' next states differ from the RTL. `signoff run --only rtl` on databases saved inside the repair stage passes up to and including its hold repair and fails after its scan input delay step, whose 181 delay cells drive only scan inputs. `equiv` and `gatesim` pass on the same netlist. The cause is not found.
- The own func IR check fails on route-7 before any figure: its zero-delay gate-level workload run stops with `irq rose while no enabled event was expected` at 262.9 us. It fails the same way on route-7's first detailed route, which passes `rtl`, so the failure is one of the simulation, not of the function; it appears with the far-leaf clock buffers of 581a938 (the run passes after route-6's tree step and fails after this one's), which give some registers one more clock buffer than their drivers, a race when cells have no delay. The register was not traced.
- The clock tree reaches its latest leaf at 5.006 ns, against the 3.0 ns aim, because the balance pads the group roots for the test mux branches. Since 581a938 every register more than 200 um from its leaf buffer gets a buffer of its own, which cured `clk_group0`'s port skew in shift (route-6: 0.627 ns). On route-7 `clk_group2` misses instead, by 41 ps at the SPI output register `_202719_` (0.641 ns against 0.6 ns, `clocks`); not yet traced.
- `routing:top_layer` stays open as a fault of the check: it counts the 47 signal ports, which sit on their TopMetal2 bond pads as a padded chip's ports must. `make top-layer` stands in for it and passes. This row is why the best verdict the design can reach is SIGNOFF OPEN.
- The term write data, addresses and enables of ET0 to ET3 cross rows 2 and 3 from channel 2 without a register at the crossing. The 200 um centre gap carries them, but the RTL has no register there.
- The placer puts the SPI and register flops near the core centre, not beside their pads as the plan first had it (`doc/plan.rst`).
- Four mutants survive in the all draw and three in control; `runs/mutants.rst` explains each. `hh_delay_line` and `hh_clock_mux` are kept out of the mutant draw, with the reason in `signoff/hammerhead.toml`.
- The func IR figure simulates 64 of the 512 points of the sweep; every power and drop figure of both IR reports rests on the typical Liberty only.
- The cell count is 1.66 times the planned 31,000, mainly the correction engine's four 28x28 multipliers.
- The hand-off views were last built and read back on route-1 (`runs/handoff_route1.rst`). They were not rebuilt from route-7, whose netlist fails `rtl` and the func IR workload run, and release 1.0 has not been made, since the design is not signed off.
- `flow/scripts/route_eco.tcl` still holds its own copies of the procedures in `flow/scripts/eco_common.tcl`, which the touch-up stage uses.

## Using the repository

Required tools, all on the PATH: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off, and `make top-layer` stands in for its `routing:top_layer` item, see Status), `yosys` with `read_slang`, `verilator`, `openroad`, `python3`, `iverilog`, `jq`, `make`, `klayout` (seal ring and fill) and ImageMagick `convert` (pictures), and the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`. The flow runs OpenROAD-flow-scripts from `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls after installing missing Debian packages. It runs the reference model's tests, the case check and the four-state reset check, and then `signoff run --only lock,design,bench,coverage,mutants` alongside the flow through detailed placement with its placed-design checks, `signoff run --early` on the placed database, the floorplan and scan target check and its bad-input test. From a clean clone with an empty HOME, `.ci/run` passed in 13 minutes at commit 0bcb3e2 (later commits change only `runs/` and this file).

| Command | What it does |
|---|---|
| `make model-test` | reference model self-tests |
| `make cases` / `make cases-check` | regenerate, or compare, the testbench data in `tests/cases/` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make verify` | the same with coverage and mutants |
| `make four-state`, `make scan-sim` | the four-state reset check, and the scan shift simulation on the final netlist |
| `make synth floorplan place` | the flow through placement, into `build/hammerhead` (`BUILD_DIR`, `FLOW_THREADS`) |
| `make cts grt route final gds` | the later stages, up to the GDS with seal ring and fill; `make route` includes the repair on the routed database and the touch-up after it (`make eco`) |
| `make handoff HANDOFF_RUN=<run>` | the hand-off views in `build/hammerhead/handoff`, read back and listed in a manifest; `make pinout-doc` writes `doc/pinout.rst` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make region-density` | placed cell area and density of each floorplan region |
| `make func-ir`, `make shift-ir`, `make hold-buffers`, `make top-layer`, `make group-offsets` | the project's own checks on the final database, each with a `-bad` twin |
| `make signoff` | the flow to GDS, the whole sign-off run and every own check; on route-7 it took 3 hours 26 minutes from a clean build folder (1 h 40 min to the GDS on 8 threads, 76 min of `signoff run` on 8 cores, 30 min of own checks), before the touch-up stage, which took about 25 minutes at 6 threads on touchup-7 |

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets), `interface.rst` (pins, registers, arithmetic), `design_review.rst`, `integration.rst`, `pinout.rst` (generated) |
| `rtl/` | SystemVerilog, one module per file, top `hammerhead` |
| `tb/` | self-checking top-level testbench (Verilator) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) |
| `flow/` | flow settings and scripts |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `runs/` | run table, run records, layout picture and report excerpts |
