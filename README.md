# Hammerhead-IFR

Hammerhead-IFR is the IF detector and error-correction chip of a two-port vector network analyzer, in IHP SG13G2. It takes four 14-bit receivers (a1, b1, a2, b2) from a DDR ADC at 50 MS/s, mixes each against a shared NCO, waits until 16-sample block sums agree, accumulates a windowed dwell, and applies six-term error correction in block floating point. The corrected S-parameters go to an on-chip trace that the host reads over SPI, while a four-phase handshake steps the synthesizer through the sweep. The chip is one flat level, `hammerhead`, with its 71-pad ring, nine SRAM macros and a 103 MHz core.

![Routed design of run route-9, signal routing on Metal2 to Metal5](runs/layout.png)

## Current layout: route-9

The design on main was last laid out by run `route-9`: `make gds FLOW_THREADS=10` on a clean checkout of 5683a85 with an empty build folder, then `make signoff FLOW_THREADS=10 SIGNOFF_CORES=12` in the same checkout after a pull to c56f52f, which changed no stage input (`runs/route_9.rst`). Its figures below come from that run unless a row names another. It is the first whole run of the power work that followed release 1.0 (gated registers, a rebuilt clock tree, the core transition limit, the SRAM input diodes) and of three RTL repairs: `adc_reset_point` only for a direction caught by the start of an ADC reset, STATUS point and direction from step 1 of an exchange, and an SPI frame held in reset when its first edge finds the frame logic in reset after `rst_n`.

The whole run ended `SIGNOFF FAIL` with 24 items passed. Two of the failures were mended in the configuration after the run, without a change of the layout: `crossings` (731e90e lists the paths of `spi_cs_n` into the frame logic, which the SDC times against `spi_sclk`) and the shift recovery part of `slack` (e9ed6b2 declares the path from `adc_soft_reset` to the ADC reset pins false in shift, where `test_mode` masks it). `signoff run --only` with 16 items on route-9's database and the configuration of e9ed6b2 then gave `SIGNOFF PARTIAL` with 12 items passed and only `slack`, `electrical` and `routing` open, each on rows of `signoff/pending`, and renewed `runs/signoff.csv`. Still open on route-9, each with its own row in `signoff/pending`:

- setup at slow in func and capture, -0.311 ns on 7 endpoints (the flow's own timing read +0.038 ns),
- one `sg13g2_buf_1` of the repair stage driving 314.8 fF against its 300 fF limit,
- `routing:top_layer`, the fault of the check described under Status.

Power on the workload run is 23.707 mW (route-8: 51.08 mW), with the clock network at 9.28 mW. `make signoff` did not run to its end: its `func-ir` over the whole 512-point sweep was stopped in the power rating of its windows, which needs at least three hours, and the own checks after it were run one by one on the same database, with `func-ir` at 64 points. The hand-off views have not been rebuilt from route-9.

## Release 1.0

Release 1.0 is commit ba96ff8. Its run is `route-8`: `make signoff FLOW_THREADS=8 SIGNOFF_CORES=8` on a clean checkout of that commit with an empty build folder, 5 hours 3 minutes from RTL to the last own check (`runs/route_8.rst`). It ended `SIGNOFF OPEN`: 29 items passed, and only `routing` is open, on its `top_layer` row. The hand-off views were built from the same database by `make handoff HANDOFF_RUN=route-8` (`runs/handoff_route8.rst`). Release 1.0.1 is commit 27a4996, with the same layout and corner views rebuilt with the sign-off corners' parasitic scaling (`runs/checks_route8.rst`). It stays the latest release, since route-9 has open items.

The design is not signed off, since only SIGNOFF PASS counts.

## Targets and results

| Target | Limit | Route-9 | Route-8 (release 1.0.1) |
|---|---|---|---|
| Logic cells (buffers and ties aside) | planned 31,000; at most 93,000 (1.5 x the locked 62,000) | 51,201 at LANES=2 | 51,386 |
| Utilization at floorplan, scan flops in | 53% | 52.32% with the netlist's own flop cells (53.48% with the 9,434 tie cells), `make check-floorplan` | 52.36% |
| Core and die | core-limited, square; die at most 10,150,596 um2 | core 2,484 um, die 3,185 um, 10,144,225 um2 | core 2,486 um, die 3,186 um |
| Setup, func and capture, slow, 5% OCV | no negative slack | -0.311 ns on 7 endpoints (`_200330_` to `_194130_`), pending | +0.015 ns |
| Hold, every mode, slow and fast | no negative slack | +0.048 ns at fast (shift and capture), +0.100 ns in func | +0.075 ns at fast |
| Setup and recovery, shift | no negative slack | +1.478 ns at slow with the false path of e9ed6b2 (the whole run: recovery -0.547 ns on 78 ADC reset pins from `adc_soft_reset`) | +0.700 ns |
| Slew, capacitance, fanout | the Liberty limits | one pin over: `fanout40594/X` 314.8 fF (limit 300), pending | no pin over |
| Clock slew and port skew | 150 ps at typ; port skew 0.6 ns in every mode | 62 ps; worst port skew 0.367 ns (`clocks` 21 of 21) | met; 0.595 ns |
| Power on the workload run | at most 45.97 mW (10% below route-8) | 23.707 mW (clock 9.28, sequential 8.33, combinational 5.94) | 51.08 mW |
| Latest register clock arrival, tree stage, slow | 3.5 ns (own aim), at most 200 balance buffers | 4.66 ns in the groups, 5.12 ns at the far ADC sample registers, 379 balance buffers (missed) | 5.69 ns, 481 |
| Shift group offsets (R9) | at least 3 ns a step at fast | 3.88 and 3.71 ns (slow 8.93 and 8.57 ns), `make group-offsets` | 3.80 and 3.64 ns |
| Group mux switching, slow | last delayed pulse gone within the 25 ns of `clk` low before `scan_en` changes | group 2 falls at its mux 19.80 ns after `clk`, 5.20 ns to spare (group 1 14.19 ns) | 5.12 ns to spare |
| `scan_en` network, slow | reaches every pin it controls within the tester's 10 ns of `clk` low after a change | 6.18 ns at a scan flop SCE (clock gates 5.82, group mux selects 5.42), `make scan-enable` | not measured |
| Static IR drop, func, 1.25 x peak | 2% per rail | VDD 0.76%, VSS 0.64% over 64 of the 512 points (peak window 33.24 mW, estimate), `make func-ir FUNC_IR_POINTS=64`; the whole sweep did not finish | VDD 0.98%, VSS 0.76% over the whole 512-point sweep (61.17 mW, route-8 rebuilt) |
| Static IR drop, func workload | 1.6% at the workload's power | 0.28% at 23.707 mW (`signoff` ir) | 0.44% at 51.08 mW |
| Static IR drop, shift, 1.25 x peak | 2% per rail | VDD 0.93%, VSS 0.95% (peak window 87.64 mW, estimate), `make shift-ir` | VDD 0.88%, VSS 0.72% (93.90 mW) |
| Hold buffers | under 8% of cell area | 2.89% (2,267 delay cells), `make hold-buffers` | 1.61% |
| Shift groups | a third of the flops within one, none above 40% | 2,550 / 2,550 / 2,550 (33.3% each), `make check-floorplan` | 2,547 / 2,547 / 2,547 |
| Scan chains | six, equal within one flop | 1,275 flops each; the shift simulation passes on the final netlist (11,719,800 flop states), `make scan-sim` | 1,273 or 1,274 flops |
| Lost samples, every receiver at 50 MS/s | 0 | 0, from the bench's pin monitors, and LOST agrees | 0 |
| Write latency, dwell end to trace write | at most 120 cycles | 100, from the pin monitors, and LATENCY agrees | 100 |
| Settle latency at 50 MS/s, block end to first dwell sample | at most 8 cycles | 3, from the pin monitors, and LATENCY agrees | 3 |
| Bench on RTL and on the netlists | every run passes | RTL 12 of 12, final netlist 14 of 14 (`gatesim`) | the same |
| Coverage | 90% of lines and of branches | 100% lines, 98.71% branches | 100%, 98.99% |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 17 of 20 |
| Equivalence, RTL against the final netlist | proved | `equiv` and `rtl` pass (215 of 26,157 compare points of `rtl` rest on 20,000 random cycles) | the same (216 of 26,107) |
| DRC and LVS | clean | no marker from the kit's KLayout rules and density deck on the GDS with seal ring and fill; LVS 26 of 26 items | the same |
| Antennas | the kit's ratios | `check_antennas` (the `antenna` item) passes; the kit's `antenna.drc` deck was not run on route-9 | both pass |

The IR figures of the own checks rest on the typical Liberty only and are estimates.

## Status

RTL freeze was declared at commit 9b69669. Since then the pad wrappers gained their bond pads (18baebc), the RTL changed for power without a change of function (8d0ee5e, f89de91, reviewed as `doc/design_review.rst` P1 to P4), and three faults were mended in 5683a85. At 53% utilization the frozen netlist gives a core of 2,486 um and a die of 3,186 um.

Closed:

- Specification (`doc/interface.rst`), plan with the derived sizes and budgets (`doc/plan.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Bit-exact reference model with 35 self-tests, and the generated test data in `tests/cases/`.
- Full RTL at LANES=2, chosen at the first synthesis (`runs/first_synthesis.rst`).
- Self-checking top-level testbench of seven tests in twelve runs, with checks for each of the three faults mended in 5683a85 that fail on the RTL before it. Its figures come from monitors on the pins, and the chip's LOST and LATENCY registers must agree with them.
- Power on the workload run at 23.707 mW against the 45.97 mW target (`runs/route_9.rst`, `runs/power_route8.rst`, `runs/power_1.rst`).
- On route-9: hold in every mode and corner, setup in shift, clock slew and port skew, DRC, LVS, equivalence, gate-level bench, crossings with the entries of 731e90e, and the own checks of the table. The bad-input twin of every own check was run again on route-9's database and caught each case. The weak-grid case of `func-ir-bad` no longer failed at route-9's lower power (twice the TopMetal1 resistance left the drop under 2%), so it now takes eight times the resistance (2.81% on route-9).
- The hand-off of release 1.0.1 (`make handoff HANDOFF_RUN=route-8`): GDS with seal ring and fill, netlists, abstract LEF, Liberty and SPEF per corner, SDC per mode, pinout, chain definitions and both IR reports, each read back once (`runs/handoff_route8.rst`).

Open:

- Setup at slow in func and capture misses by 0.311 ns on 7 endpoints of route-9. The flow's own timing after the touch-up read +0.038 ns on the same database, and the cause of the gap was not traced. No repair on the routed database has run.
- `fanout40594`, a `sg13g2_buf_1` that the repair stage inserted, drives 314.8 fF against 300 fF.
- `routing:top_layer` stays open as a fault of the check: it counts the 47 signal ports, which sit on their TopMetal2 bond pads as a padded chip's ports must. `make top-layer` stands in for it and passes.
- The func IR check over the whole 512-point sweep did not finish on route-9 (row `func-ir` in `signoff/pending`); 64 points pass, and the whole sweep last passed on route-8's rebuilt database.
- The hand-off views are route-8's. They have not been rebuilt from route-9.
- The clock tree misses its own aims: the latest register arrives at 4.66 ns in the groups and 5.12 ns at the far ADC sample registers (aim 3.5 ns), with 379 balance buffers (aim 200), because aligning the ADC branch pads group 0 and the other groups follow it (`runs/tree_trials.rst`).
- Hold has 48 ps of margin at fast in shift and capture.
- The SPI frame reset keeps an arbitration window: if the rise of `port_ready` meets a frame's first rising `spi_sclk` edge within the setup window of `frame_refused`, that flop can resolve late and the frame logic can leave reset after the edge, so the frame would be neither taken nor ignored whole. It needs a frame that starts 120 to 200 ns after `rst_n` rises and a metastable flop, and no test reaches it.
- The term write data, addresses and enables of ET0 to ET3 cross rows 2 and 3 from channel 2 without a register at the crossing. The placer puts the SPI and register flops near the core centre.
- Four mutants survive in the all draw and two in control (`runs/mutants.rst`). `hh_delay_line` and `hh_clock_mux` are kept out of the mutant draw, with the reason in `signoff/hammerhead.toml`.
- `rtl` is not a full proof: 215 of its 26,157 compare points (in the correction engine's operand selection) rest on 20,000 random cycles.
- Every power and drop figure of both own IR reports rests on the typical Liberty only. The func IR workload run starts every register at zero; the four-state check covers reset instead.
- The cell count is 1.65 times the planned 31,000, mainly the correction engine's four 28x28 multipliers.
- The core transition limit is not judged by `signoff`: with it in the mode SDCs, `signoff` held the bond pads of the output pads to it and refused them as listed pad pins, so it lives in `constraints/core_limits.sdc`, which only the flow reads.

## Using the repository

Required tools, all on the PATH: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off, and `make top-layer` stands in for its `routing:top_layer` item, see Status), `yosys` with `read_slang`, `verilator`, `openroad`, `python3`, `iverilog`, `jq`, `make`, `klayout` (seal ring and fill) and ImageMagick `convert` (pictures), and the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`. The flow runs OpenROAD-flow-scripts from `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls after installing missing Debian packages. It runs the reference model's tests, the case check and the four-state reset check, and then `signoff run --only lock,design,bench,coverage,mutants` alongside the flow through detailed placement with its placed-design checks, `signoff run --early` on the placed database, the floorplan and scan target check and its bad-input test. From a clean clone with an empty HOME, `.ci/run` passed at commit e9ed6b2 in 23 minutes (the commits after it change only `runs/`, the README, `tests/func_ir_bad.sh`, which CI does not run, and a row of `signoff/pending`, after which `signoff lock` and `signoff run --only lock,design` passed).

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
| `make signoff` | the flow to GDS, the whole sign-off run and every own check; on route-9 the GDS took 2 h 22 min on 10 threads, `signoff run` 1 h 30 min on 12 cores with `drc` the longest item at 5,223 s, and the own checks did not all finish in that session: `func-ir` at 512 points was stopped after its simulation (18.6 min) and window cut, at the start of its power rating of 1,580 windows, which would take at least three hours at its four sessions |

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
