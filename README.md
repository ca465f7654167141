# Hammerhead-IFR

Hammerhead-IFR is the IF detector and error-correction chip of a two-port vector network analyzer, in IHP SG13G2. It takes four 14-bit receivers (a1, b1, a2, b2) from a DDR ADC at 50 MS/s, mixes each against a shared NCO, waits until 16-sample block sums agree, accumulates a windowed dwell, and applies six-term error correction in block floating point. The corrected S-parameters go to an on-chip trace that the host reads over SPI, while a four-phase handshake steps the synthesizer through the sweep. The chip is one flat level, `hammerhead`, with its 71-pad ring, nine SRAM macros and a 103 MHz core.

![Routed design of run route-3, signal routing on Metal2 to Metal5](runs/layout.png)

## Targets and results

The design is not signed off. Figures come from the runs and commits named in each row, and the runs are recorded in `runs/` (`runs/index.rst` lists them). The newest routed run is `route-3` (frozen RTL 9b69669, flow cb0e0aa, `runs/route_3.rst`): the east macros end 130 um short of the keep-out, so the correction engine has a 627 um east strip, and detailed routing ends clean. Its routed database was checked with `signoff run --only` both before and after the repair stage on the routed database, every item but `drc` before it and the timing and layout items after it; no whole run was made. The last whole `signoff run` is still `route-1` (flow 4b1869c, `runs/route_1.rst`).

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Logic cells (buffers and ties aside) | planned 31,000; at most 93,000 (1.5 x the locked 62,000) | 51,386 at LANES=2 (55,957 at LANES=4) | place-scan-3, synth-lanes | 0febdee, 843f2c5 |
| Utilization at floorplan, scan flops in | 53% | 52.36% with the netlist's own flop cells (53.06% with every flop counted as `sg13g2_sdfrbp_1`) | closure-trial-3, `make check-floorplan` | 28a9fdb |
| Core and die | core-limited, square; die at most 10,150,596 um2 | core 2,486 um (2,485.4 as placed), die 3,186 um, 10,150,596 um2 | route-1 | 4b1869c |
| Setup, func and capture, slow, 5% OCV | no negative slack | -0.56 ns, 16 endpoints, TNS -2.80 ns after the routed-database repair (-2.10 ns, 50 endpoints before it; route-1: -2.82 ns, 676 endpoints) | route-3 (`signoff --only`) | cb0e0aa |
| Hold, func, slow and fast | no negative slack | met at slow; -0.030 ns at fast, 13 endpoints, after the routed-database repair (-0.48 ns slow before it) | route-3 (`signoff --only`) | cb0e0aa |
| Setup and hold, shift | no negative slack | setup met (route-1: `scan_out[5]` -1.22 ns); hold -0.054 ns at fast on scan inputs, 27 endpoints (capture: 40) | route-3 (`signoff --only`) | cb0e0aa |
| Latest clock leaf, func, slow | 3.0 ns (own aim) | register clock pins 2.56 ns earliest, 4.81 ns median, placement parasitics; latest leaf 5.05 ns in capture (route-1: 5.81 ns) | route-3 | cb0e0aa |
| Shift group offsets (R9) | at least 3 ns a step at fast | 3.90 and 3.66 ns (slow 8.76 and 8.59 ns) | route-3, `make group-offsets` | cb0e0aa |
| Static IR drop, func, 1.25 x peak | 2% per rail | VDD 0.87%, VSS 1.04% (peak window 64.51 mW, estimate) | route-1, `make func-ir` | 28a9fdb |
| Static IR drop, func workload | 1.6% at the workload's power | VDD 0.41%, VSS 0.38% at 49.2 mW, before the routed-database repair | route-3 (`signoff --only`) | cb0e0aa |
| Static IR drop, shift, 1.25 x peak | 2% per rail | VDD 1.12%, VSS 0.90% (peak window 95.24 mW, estimate) | route-1, `make shift-ir` | 28a9fdb |
| Hold buffers | under 8% of cell area | 1.44% (1,082 delay cells) | route-3, `make hold-buffers` | cb0e0aa |
| Shift groups | a third of the flops within one, none above 40% | 2,547 / 2,547 / 2,547 (33.3% each) | closure-trial-3, `make check-floorplan` | d3ae2ad |
| Scan chains | six, equal within one flop | 1,273 or 1,274 flops; shift simulation passes on the final netlist | route-1, `make scan-sim` | 4b1869c |
| Lost samples, every receiver at 50 MS/s | 0 | 0, from the bench's pin monitors, and LOST agrees | verify | 113ceb5 |
| Write latency, dwell end to trace write | at most 120 cycles | 100, from the pin monitors, and LATENCY agrees | verify | 113ceb5 |
| Settle latency, block end to first dwell sample | at most 8 cycles | 3, from the pin monitors, and LATENCY agrees | verify | 113ceb5 |
| Bench on RTL and on both netlists | every run passes | RTL pass (verify); netlists pass (gatesim 14 of 14, before the routed-database repair) | verify, route-3 | 113ceb5, cb0e0aa |
| Coverage | 90% of lines and of branches | 100% lines, 98.99% branches | verify | 113ceb5 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | verify | 113ceb5 |
| DRC and LVS | clean | DRC: route-1 had 141 markers at the pad straps (fixed in 20d09d4); on route-3 before the repair the density deck gives 2 M2Fil.h markers at the north-east corner, and the main deck had not ended. LVS passes (route-3, before the repair) | route-1, route-3 | 4b1869c, cb0e0aa |

`verify` is `make verify` (`signoff run --only lock,design,bench,coverage,mutants`) on the frozen RTL with the bench of 113ceb5.

## Status

RTL freeze is declared at commit 9b69669, and the RTL has not changed since. At 53% utilization the frozen netlist gives a core of 2,486 um and a die of 3,186 um (die area 10,150,596 um2, the specification's outline goal).

Closed:

- Specification (`doc/interface.rst`), plan with the derived sizes and budgets (`doc/plan.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Bit-exact reference model with 35 self-tests, and the generated test data in `tests/cases/`.
- Full RTL at LANES=2, chosen at the first synthesis (`runs/first_synthesis.rst`), frozen at 9b69669.
- Self-checking top-level testbench of seven runs. Its figures come from monitors on the pins, and the chip's LOST and LATENCY registers must agree with them. The bench, coverage and mutant checks of `signoff` pass (`runs/mutants.rst`).
- The flow from RTL to GDS with seal ring and fill, from make (`make gds`), and the hand-off (`make handoff HANDOFF_RUN=<run>`: GDS, netlists with and without supplies, abstract LEF, Liberty and SPEF per corner, SDC per mode, pinout, chain definitions and both IR reports, each read back once by a tool that uses it, with a manifest). Built and read back on route-1 (`runs/handoff_route1.rst`).
- Floorplan by data flow: the correction engine is steered into a 627 um east strip at a placed density of 0.47, the group clock muxes and delay lines form one fixed cluster, and the centre gap is sized from its crossing count (`runs/closure_1.rst`, `runs/route_3.rst`, `make region-density`). Route-3 routes clean and its chains end at their pads, so shift setup is met.
- The repair stage on the routed database is part of `make route` and ran to a clean reroute on route-3.
- The project's own checks, each with a bad-input run that fails as it should: floorplan and scan targets, placed-design checks, scan shift simulation on the final netlist, four-state reset check, func IR and shift IR at 1.25 times peak, hold-buffer area, top layer of signal wires and the shift group offsets.

Open (each stands in `signoff/pending` with its figure):

- Timing is not closed (`slack`, `electrical`, `clocks`). On route-3 the repair stage on the routed database (`make eco`, part of `make route`) took func setup at slow from -2.10 to -0.56 ns (16 endpoints) and func hold at fast from -0.18 to -0.030 ns, as `signoff` times them (`runs/route_3.rst`). 7 pins remain over the slew limit and 15 over the capacitance limit at slow. The remaining setup misses are the settling controller, whose state registers sit in channel 2 beside the SPI and register flops while its counters sit in the south region, so its paths cross row 4 round the trace macros. The repair stage fixes hold in func only, and capture and shift keep misses of up to 0.054 ns at fast on scan inputs.
- The clock tree reaches its latest leaf at 5.05 ns in capture mode and a median of 4.81 ns in func, against the 3.0 ns aim, because the balance pads the group roots by up to 2 ns for the test mux branches. After the repair stage, clock slew is 238.5 ps at typ on 3 pins (limit 150 ps), and `clk_group2` has a port skew of 0.617 ns in shift (limit 0.6 ns).
- `equiv` and `rtl` fail only because the 71 bond pads, which the floorplan script places and which now have a Liberty view for `constrained`, are not in the synthesized netlist or the RTL. The fix is to instantiate the bond pad in the RTL pad wrappers.
- DRC (`drc`): route-1's 141 markers at the pad straps were fixed in 20d09d4, but the kit's main deck has not yet ended on a routed run since then. On route-3 the density deck finds the Metal2 coverage of two 800 um windows at the north-east corner under 25% (M2Fil.h), where the keep-out takes no metal and the east macros now stand 130 um away from it.
- `routing:top_layer` stays open as a fault of the check: it counts the 47 signal ports, which sit on their TopMetal2 bond pads as a padded chip's ports must. `make top-layer` stands in for it and passes. This row is why the best verdict the design can reach is SIGNOFF OPEN.
- The term write data, addresses and enables of ET0 to ET3 cross rows 2 and 3 from channel 2 without a register at the crossing. The 200 um centre gap carries them, but the RTL has no register there.
- The placer puts the SPI and register flops near the core centre and the channel 0 and 1 capture flops in the south region, not beside their pads as the plan first had it (`doc/plan.rst`).
- Four mutants survive in the all draw and three in control; `runs/mutants.rst` explains each. `hh_delay_line` and `hh_clock_mux` are kept out of the mutant draw, with the reason in `signoff/hammerhead.toml`.
- The func IR figure simulates 64 of the 512 points of the sweep; every power and drop figure of both IR reports rests on the typical Liberty only.
- The cell count is 1.66 times the planned 31,000, mainly the correction engine's four 28x28 multipliers.

## Using the repository

Required tools, all on the PATH: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off, and `make top-layer` stands in for its `routing:top_layer` item, see Status), `yosys` with `read_slang`, `verilator`, `openroad`, `python3`, `iverilog`, `jq`, `make`, `klayout` (seal ring and fill) and ImageMagick `convert` (pictures), and the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`. The flow runs OpenROAD-flow-scripts from `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls after installing missing Debian packages. It runs the reference model's tests, the case check and the four-state reset check, and then `signoff run --only lock,design,bench,coverage,mutants` alongside the flow through detailed placement with its placed-design checks, `signoff run --early` on the placed database, the floorplan and scan target check and its bad-input test. From a clean clone with an empty HOME it took 33 minutes with 8 flow threads and 6 sign-off cores (commit 0e2d0b5; 21 minutes at c31a839, before the east strip was widened and global placement needed more routability passes).

| Command | What it does |
|---|---|
| `make model-test` | reference model self-tests |
| `make cases` / `make cases-check` | regenerate, or compare, the testbench data in `tests/cases/` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make verify` | the same with coverage and mutants |
| `make four-state`, `make scan-sim` | the four-state reset check, and the scan shift simulation on the final netlist |
| `make synth floorplan place` | the flow through placement, into `build/hammerhead` (`BUILD_DIR`, `FLOW_THREADS`) |
| `make cts grt route final gds` | the later stages, up to the GDS with seal ring and fill; `make route` includes the repair on the routed database (`make eco`) |
| `make handoff HANDOFF_RUN=<run>` | the hand-off views in `build/hammerhead/handoff`, read back and listed in a manifest; `make pinout-doc` writes `doc/pinout.rst` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make region-density` | placed cell area and density of each floorplan region |
| `make func-ir`, `make shift-ir`, `make hold-buffers`, `make top-layer`, `make group-offsets` | the project's own checks on the final database, each with a `-bad` twin |
| `make signoff` | the flow to GDS, the whole sign-off run and every own check; route-3 took about five hours from synthesis to the GDS on 8 threads, and a whole sign-off run takes about two more |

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
