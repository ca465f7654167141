# Hammerhead-IFR

Hammerhead-IFR is the IF detector and error-correction chip of a two-port vector network analyzer, in IHP SG13G2. It takes four 14-bit receivers (a1, b1, a2, b2) from a DDR ADC at 50 MS/s, mixes each against a shared NCO, waits until 16-sample block sums agree, accumulates a windowed dwell, and applies six-term error correction in block floating point. The corrected S-parameters go to an on-chip trace that the host reads over SPI, while a four-phase handshake steps the synthesizer through the sweep. The chip is one flat level, `hammerhead`, with its 71-pad ring, nine SRAM macros and a 103 MHz core.

![Routed design of run route-10, signal routing on Metal2 to Metal5](runs/layout.png)

## Current layout: route-10

The design on main was last laid out by run `route-10` (`runs/route_10.rst`): `make gds FLOW_THREADS=10` on a clean checkout of 98e520e with an empty build folder, pulled to 4195413 before the routed-database stages, which are all that the commits between change among the stage inputs. `signoff run` (8 cores) and every own check with its bad-input twin then ran on its GDS and database in the same checkout. Its figures below come from that run unless a row names another.

Route-10 carries the mend of the routed-database repair. Route-9's flow had judged its last repair on placement estimates of the changed nets, which lacked the slow corner's scaling and the length that routing adds, so a net that read +0.038 ns in the estimate came back at -0.311 ns. The estimates are now scaled to the extraction, and the touch-up repeats until the extraction of its own wires meets setup and hold. Setup at slow is +0.138 ns in func and capture, and no pin is over its capacitance limit.

The whole `signoff run` ended `SIGNOFF FAIL` with 26 items passed. It ran with the pending rows of route-9, so `slack` and `electrical` failed on five rows that route-10 no longer needs (setup in func and capture, capacitance in three modes), `electrical` also on one new miss, and `record` on route-9's figures in `runs/signoff.csv`. `signoff run --only lock,design,bench,size,placement,crossings,slack,clocks,electrical,routing,sdc,constrained,exceptions,power,goals,record --record` with the pending rows of 30a8d7e then gave `SIGNOFF PARTIAL`, 13 items passed, open only `routing` (the `top_layer` tool row) and `electrical`, and renewed `runs/signoff.csv`. The one miss left is the slew of error-term bank 0's `A_CLK` at fast, 0.3836 ns against the macro's 0.38 ns, pending. DRC is clean on the kit's decks, LVS passes 26 of 26, and every own check passes with its twin, so the layout is not signed off only for that pin and the tool row.

Power on the workload run is 23.685 mW. `make func-ir` traced the whole 512-point sweep and rated its 1,580 windows of 100 cycles in six sessions (81 minutes in all): VDD 0.77% and VSS 0.63% at 1.25 times the 33.74 mW peak window (estimate). The hand-off views were rebuilt from route-10 (`runs/handoff_route10.rst`).

## Release 1.0

Release 1.0 is commit ba96ff8. Its run is `route-8`: `make signoff FLOW_THREADS=8 SIGNOFF_CORES=8` on a clean checkout of that commit with an empty build folder, 5 hours 3 minutes from RTL to the last own check (`runs/route_8.rst`). It ended `SIGNOFF OPEN`: 29 items passed, and only `routing` is open, on its `top_layer` row. The hand-off views were built from the same database by `make handoff HANDOFF_RUN=route-8` (`runs/handoff_route8.rst`). Release 1.0.1 is commit 27a4996, with the same layout and corner views rebuilt with the sign-off corners' parasitic scaling (`runs/checks_route8.rst`). It stays the latest release. Route-10's hand-off views (`make handoff HANDOFF_RUN=route-10`) carry the repairs of 5683a85, but the layout is not signed off.

The design is not signed off, since only SIGNOFF PASS counts.

## Targets and results

| Target | Limit | Route-10 | Route-9 |
|---|---|---|---|
| Logic cells (buffers and ties aside) | planned 31,000; at most 93,000 (1.5 x the locked 62,000) | 51,201 at LANES=2 (the same netlist) | 51,201 |
| Utilization at floorplan, scan flops in | 53% | 52.32% with the netlist's own flop cells (53.4% with the 9,434 tie cells), `make check-floorplan` | 52.32% |
| Core and die | core-limited, square; die at most 10,150,596 um2 | core 2,484 um, die 3,185 um, 10,144,225 um2 | the same |
| Setup, func and capture, slow, 5% OCV | no negative slack | +0.138 ns (`_198444_/D`) | -0.311 ns on 7 endpoints |
| Hold, every mode, slow and fast | no negative slack | +0.042 ns at fast (shift and capture), +0.076 ns in func | +0.048 ns |
| Setup and recovery, shift | no negative slack | +2.655 ns setup and +11.415 ns recovery at slow | +1.478 ns with e9ed6b2 |
| Slew, capacitance, fanout | the Liberty limits | no pin over its capacitance limit; one SRAM clock pin over its slew limit at fast: bank 0 `A_CLK` 0.3836 ns (limit 0.38), pending | `fanout40594/X` 314.8 fF (limit 300) |
| Clock slew and port skew | 150 ps at typ; port skew 0.6 ns in every mode | `clocks` 21 of 21 | 62 ps; 0.367 ns |
| Power on the workload run | at most 45.97 mW (10% below route-8's 51.08) | 23.685 mW | 23.707 mW |
| Latest register clock arrival, tree stage, slow | 3.5 ns (own aim), at most 200 balance buffers | not measured | 4.66 ns in the groups, 5.12 ns at the far ADC sample registers, 379 balance buffers |
| Shift group offsets (R9) | at least 3 ns a step at fast | 3.89 and 3.71 ns (slow 8.95 and 8.55 ns), `make group-offsets` | 3.88 and 3.71 ns |
| Group mux switching, slow | last delayed pulse gone within the 25 ns of `clk` low before `scan_en` changes | 5.24 ns to spare at group 2 (group 1 14.22 ns) | 5.20 ns |
| `scan_en` network, slow | reaches every pin it controls within the tester's 10 ns of `clk` low after a change | 6.23 ns at a scan flop SCE, `make scan-enable` | 6.18 ns |
| Static IR drop, func, 1.25 x peak | 2% per rail | VDD 0.77%, VSS 0.63% over the whole 512-point sweep (peak window 33.74 mW, estimate), `make func-ir` | VDD 0.76%, VSS 0.64% over 64 of the 512 points (33.24 mW) |
| Static IR drop, func workload | 1.6% at the workload's power | 0.28% (`signoff` ir) | 0.28% |
| Static IR drop, shift, 1.25 x peak | 2% per rail | VDD 0.92%, VSS 0.94% (peak window 87.71 mW, estimate), `make shift-ir` | VDD 0.93%, VSS 0.95% |
| Hold buffers | under 8% of cell area | 2.96% (2,326 cells), `make hold-buffers` | 2.89% |
| Shift groups | a third of the flops within one, none above 40% | 2,550 / 2,550 / 2,550 (33.3% each), `make check-floorplan` | the same |
| Scan chains | six, equal within one flop | 1,275 flops each; the shift simulation passes on the final netlist (11,719,800 flop states), `make scan-sim` | the same |
| Lost samples, every receiver at 50 MS/s | 0 | 0, from the bench's pin monitors, and LOST agrees | 0 |
| Write latency, dwell end to trace write | at most 120 cycles | 100, from the pin monitors, and LATENCY agrees | 100 |
| Settle latency at 50 MS/s, block end to first dwell sample | at most 8 cycles | 3, from the pin monitors, and LATENCY agrees | 3 |
| Bench on RTL and on the netlists | every run passes | RTL 12 of 12, final netlist 14 of 14 (`gatesim`) | the same |
| Coverage | 90% of lines and of branches | 100% lines, 98.71% branches | 100%, 98.71% |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| Equivalence, RTL against the final netlist | proved | `equiv` and `rtl` pass (215 of 26,157 compare points of `rtl` rest on 20,000 random cycles) | `equiv` and `rtl` pass |
| DRC and LVS | clean | no marker from the kit's KLayout rules and density deck on the GDS with seal ring and fill; LVS 26 of 26 items | clean |
| Antennas | the kit's ratios | `check_antennas` (the `antenna` item) passes; the kit's `antenna.drc` deck was not run | the same |

The IR figures of the own checks rest on the typical Liberty only and are estimates.

## Status

RTL freeze was declared at commit 9b69669. Since then the pad wrappers gained their bond pads (18baebc), the RTL changed for power without a change of function (8d0ee5e, f89de91, reviewed as `doc/design_review.rst` P1 to P4), and three faults were mended in 5683a85. At 53% utilization the frozen netlist gives a core of 2,486 um and a die of 3,186 um.

Closed:

- Specification (`doc/interface.rst`), plan with the derived sizes and budgets (`doc/plan.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Bit-exact reference model with 35 self-tests, and the generated test data in `tests/cases/`.
- Full RTL at LANES=2, chosen at the first synthesis (`runs/first_synthesis.rst`).
- Self-checking top-level testbench of seven tests in twelve runs, with checks for each of the three faults mended in 5683a85 that fail on the RTL before it. Its figures come from monitors on the pins, and the chip's LOST and LATENCY registers must agree with them.
- Power on the workload run at 23.685 mW against the 45.97 mW target (`runs/route_10.rst`, `runs/power_route8.rst`, `runs/power_1.rst`).
- On route-10: setup and hold in every mode and corner, capacitance and fanout, clock slew and port skew, DRC, LVS, equivalence, gate-level bench, crossings, and the own checks of the table. Every own check and its bad-input twin ran to its end on route-10's database, `func-ir` over the whole sweep, and each twin caught every case.
- The hand-off views of route-10 (`make handoff HANDOFF_RUN=route-10`, `runs/handoff_route10.rst`), each read back once.
- The hand-off of release 1.0.1 (`make handoff HANDOFF_RUN=route-8`): GDS with seal ring and fill, netlists, abstract LEF, Liberty and SPEF per corner, SDC per mode, pinout, chain definitions and both IR reports, each read back once (`runs/handoff_route8.rst`).

Open:

- The `A_CLK` pin of error-term bank 0 has 0.3836 ns of slew at fast against the macro's 0.38 ns (rows in `signoff/pending`). One `buf_16` of group 2's tree drives the clock pins of banks 0 and 1 over 1.6 mm of wire, and the touch-up leaves macro pins to sign-off. `make macro-pins` (a trial stage that `make gds` does not run yet) puts a `buf_4` beside each SRAM input over its limit. On route-10's database it took the pin off the flow's list and left func setup at +0.019 ns in the flow's own timing (run `pins-10` in `runs/route_10.rst`), and `signoff run --only lock,design,electrical,slack` on that database found no slew item failing, with setup at +0.019 ns. It needs a whole run with the stage in `make gds`.
- `routing:top_layer` stays open as a fault of the check: it counts the 47 signal ports, which sit on their TopMetal2 bond pads as a padded chip's ports must. `make top-layer` stands in for it and passes.
- The clock tree misses its own aims (figures of route-9's tree stage, not measured on route-10): the latest register arrives at 4.66 ns in the groups and 5.12 ns at the far ADC sample registers (aim 3.5 ns), with 379 balance buffers (aim 200), because aligning the ADC branch pads group 0 and the other groups follow it (`runs/tree_trials.rst`).
- Hold has 42 ps of margin at fast in shift and capture.
- The repair stage's own estimate is now pessimistic: on route-10 it read -1.080 ns where the extraction of its wires gave -0.053 ns, most likely on long nets that the router put on Metal4 and Metal5, whose resistance the scaled estimate overstates. The touch-up's estimates stayed within 0.04 ns of its extractions.
- The touch-up's stop test counts the ten output pads' nets to their bond pads, which its buffer step cannot split, so it always runs all four rounds (about 14 minutes each on 10 threads) even when setup and hold are met.
- The SPI frame reset keeps an arbitration window: if the rise of `port_ready` meets a frame's first rising `spi_sclk` edge within the setup window of `frame_refused`, that flop can resolve late and the frame logic can leave reset after the edge, so the frame would be neither taken nor ignored whole. It needs a frame that starts 120 to 200 ns after `rst_n` rises and a metastable flop, and no test reaches it.
- The term write data, addresses and enables of ET0 to ET3 cross rows 2 and 3 from channel 2 without a register at the crossing. The placer puts the SPI and register flops near the core centre.
- Four mutants survive in the all draw and two in control (`runs/mutants.rst`). `hh_delay_line` and `hh_clock_mux` are kept out of the mutant draw, with the reason in `signoff/hammerhead.toml`.
- `rtl` is not a full proof: 215 of its 26,157 compare points (in the correction engine's operand selection) rest on 20,000 random cycles.
- Every power and drop figure of both own IR reports rests on the typical Liberty only. The func IR workload run starts every register at zero; the four-state check covers reset instead.
- The cell count is 1.65 times the planned 31,000, mainly the correction engine's four 28x28 multipliers.
- The core transition limit is not judged by `signoff`: with it in the mode SDCs, `signoff` held the bond pads of the output pads to it and refused them as listed pad pins, so it lives in `constraints/core_limits.sdc`, which only the flow reads.

## Using the repository

Required tools, all on the PATH: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off, and `make top-layer` stands in for its `routing:top_layer` item, see Status), `yosys` with `read_slang`, `verilator`, `openroad`, `python3`, `iverilog`, `jq`, `make`, `klayout` (seal ring and fill) and ImageMagick `convert` (pictures), and the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`. The flow runs OpenROAD-flow-scripts from `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls after installing missing Debian packages. It runs the reference model's tests, the case check and the four-state reset check, and then `signoff run --only lock,design,bench,coverage,mutants` alongside the flow through detailed placement with its placed-design checks, `signoff run --early` on the placed database, the floorplan and scan target check and its bad-input test. From a clean clone with an empty HOME, `.ci/run` passed at commit 0d3d028 in 22 minutes (the commits after it change only the README and `runs/`).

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
| `make func-ir`, `make shift-ir`, `make hold-buffers`, `make top-layer`, `make group-offsets`, `make scan-enable` | the project's own checks on the final database, each with a `-bad` twin |
| `make macro-pins` | trial stage on the routed database: a buffer beside each SRAM input over its slew limit, into `5_5_macro_pins.odb` |
| `make signoff` | the flow to GDS, the whole sign-off run and every own check; on route-10 the GDS took about 3 h 30 min on 10 threads (the touch-up's four rounds about an hour of it), `signoff run` 1 h 40 min on 8 cores with `drc` the longest item, and `func-ir` 81 min with six power sessions (`IR_JOBS=6`; its default is 4), all beside each other |

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets), `interface.rst` (pins, registers, arithmetic), `design_review.rst`, `integration.rst`, `pinout.rst` (generated) |
| `rtl/` | SystemVerilog, one module per file, top `hammerhead` |
| `tb/` | self-checking top-level testbench (Verilator) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`), the core transition limit, and the view of the `scan_en` network |
| `flow/` | flow settings and scripts |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `runs/` | run table, run records, layout picture and report excerpts |
