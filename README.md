# Hammerhead-IFR

Hammerhead-IFR is the IF detector and error-correction chip of a two-port vector network analyzer, in IHP SG13G2. It takes four 14-bit receivers (a1, b1, a2, b2) from a DDR ADC at 50 MS/s, mixes each against a shared NCO, waits until 16-sample block sums agree, accumulates a windowed dwell, and applies six-term error correction in block floating point. The corrected S-parameters go to an on-chip trace that the host reads over SPI, while a four-phase handshake steps the synthesizer through the sweep. The chip is one flat level, `hammerhead`, with its 71-pad ring, nine SRAM macros and a 103 MHz core.

![Routed design of run route-11, signal routing on Metal2 to Metal5](runs/layout.png)

## Current layout: route-11

The design on main was last laid out by run `route-11` (`runs/route_11.rst`). It is route-10's layout (`runs/route_10.rst`, a whole `make gds FLOW_THREADS=10` from a clean checkout of 98e520e, pulled to 4195413 before the routed-database stages) with the SRAM pin step that `make gds` runs since 8372aa5: `make gds FLOW_THREADS=10 -o build/hammerhead/results/5_4_touchup.odb` on a copy of route-10's checkout and build folder, which ran the pin step, finishing, seal ring and fill on route-10's touch-up database in 20.5 minutes. `signoff run` (8 cores) and every own check with its bad-input twin then ran on its GDS and database in the same checkout at a21d083. Its figures below come from that run unless a row names another.

The pin step puts an `sg13g2_buf_4` beside each SRAM input that is over its slew limit after the touch-up. On this layout that was bank 0's `A_CLK`, which one `buf_16` of group 2's tree drove over 1.6 mm of wire (0.3836 ns at fast against the macro's 0.38 ns on route-10). The sharper clock edge raises the macro's setup time on `A_WEN`, so func setup at slow fell from +0.138 to +0.019 ns.

`signoff run` ended `SIGNOFF OPEN` with 29 items passed. Only `routing` is open, on its `top_layer` row, a fault of the check that `signoff` 1.6d still shows (`signoff/pending`), and every other item passed, `drc`, `lvs`, `slack`, `electrical` and `record` among them. Every own check passed with its twin. Power on the workload run is 23.693 mW. `make func-ir` covered the whole 512-point sweep: VDD 0.77% and VSS 0.63% at 1.25 times the 33.75 mW peak window (estimate). The hand-off views were rebuilt from route-11 (`runs/handoff_route11.rst`).

## Release 1.0

Release 1.0 is commit ba96ff8. Its run is `route-8`: `make signoff FLOW_THREADS=8 SIGNOFF_CORES=8` on a clean checkout of that commit with an empty build folder, 5 hours 3 minutes from RTL to the last own check (`runs/route_8.rst`). It ended `SIGNOFF OPEN`: 29 items passed, and only `routing` is open, on its `top_layer` row. The hand-off views were built from the same database by `make handoff HANDOFF_RUN=route-8` (`runs/handoff_route8.rst`). Release 1.0.1 is commit 27a4996, with the same layout and corner views rebuilt with the sign-off corners' parasitic scaling (`runs/checks_route8.rst`). It stays the latest release. Route-11's hand-off views (`make handoff HANDOFF_RUN=route-11`) carry the repairs of 5683a85 and pass every `signoff` item but the `top_layer` tool row, as release 1.0 did, and no release has been made from them yet.

The design is not signed off, since only SIGNOFF PASS counts.

## Targets and results

| Target | Limit | Route-11 | Route-10 |
|---|---|---|---|
| Logic cells (buffers and ties aside) | planned 31,000; at most 93,000 (1.5 x the locked 62,000) | 51,201 at LANES=2 (the same netlist) | 51,201 |
| Utilization at floorplan, scan flops in | 53% | 52.32% with the netlist's own flop cells (53.5% with the 9,434 tie cells), `make check-floorplan` | 52.32% |
| Core and die | core-limited, square; die at most 10,150,596 um2 | core 2,484 um, die 3,185 um, 10,144,225 um2 | the same |
| Setup, func and capture, slow, 5% OCV | no negative slack | +0.019 ns in func (bank 0 `A_WEN`), +0.139 ns in capture | +0.138 ns |
| Hold, every mode, slow and fast | no negative slack | +0.042 ns at fast (shift and capture), +0.076 ns in func | the same |
| Setup, shift, slow | no negative slack | +1.541 ns (`scan_out[1]`), +2.655 ns between registers | the same |
| Slew, capacitance, fanout | the Liberty limits | no pin over a limit (`electrical` 28 of 28) | bank 0 `A_CLK` 0.3836 ns at fast (limit 0.38) |
| Clock slew and port skew | 150 ps at typ; port skew 0.6 ns in every mode | `clocks` 21 of 21 | 21 of 21 |
| Power on the workload run | at most 45.97 mW (10% below route-8's 51.08) | 23.693 mW | 23.685 mW |
| Latest register clock arrival, tree stage, slow | 3.5 ns (own aim), at most 200 balance buffers | 4.66 ns in the groups, 5.12 ns at the far ADC sample registers, 379 balance buffers (the tree step of 4195413 on route-10's placement, `runs/route_11.rst`) | not measured |
| Shift group offsets (R9) | at least 3 ns a step at fast | 3.89 and 3.71 ns (slow 8.95 and 8.55 ns), `make group-offsets` | the same |
| Group mux switching, slow | last delayed pulse gone within the 25 ns of `clk` low before `scan_en` changes | 5.24 ns to spare at group 2 (group 1 14.22 ns) | the same |
| `scan_en` network, slow | reaches every pin it controls within the tester's 10 ns of `clk` low after a change | 6.23 ns at a scan flop SCE, `make scan-enable` | the same |
| Static IR drop, func, 1.25 x peak | 2% per rail | VDD 0.77%, VSS 0.63% over the whole 512-point sweep (peak window 33.75 mW, estimate), `make func-ir` | VDD 0.77%, VSS 0.63% (33.74 mW) |
| Static IR drop, func workload | 1.6% at the workload's power | VDD 0.28%, VSS 0.23% (`signoff` ir) | 0.28% |
| Static IR drop, shift, 1.25 x peak | 2% per rail | VDD 0.92%, VSS 0.94% (peak window 87.71 mW, estimate), `make shift-ir` | the same |
| Hold buffers | under 8% of cell area | 2.96% (2,326 cells), `make hold-buffers` | the same |
| Shift groups | a third of the flops within one, none above 40% | 2,550 / 2,550 / 2,550 (33.3% each), `make check-floorplan` | the same |
| Scan chains | six, equal within one flop | 1,275 flops each; the shift simulation passes on the final netlist (11,719,800 flop states), `make scan-sim` | the same |
| Lost samples, every receiver at 50 MS/s | 0 | 0, from the bench's pin monitors, and LOST agrees | 0 |
| Write latency, dwell end to trace write | at most 120 cycles | 100, from the pin monitors, and LATENCY agrees | 100 |
| Settle latency at 50 MS/s, block end to first dwell sample | at most 8 cycles | 3, from the pin monitors, and LATENCY agrees | 3 |
| Bench on RTL and on the netlists | every run passes | RTL 12 of 12, final netlist 14 of 14 (`gatesim`) | the same |
| Coverage | 90% of lines and of branches | 100% lines, 98.71% branches | the same |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | the same |
| Equivalence, RTL against the final netlist | proved | `equiv` and `rtl` pass (215 of 26,157 compare points of `rtl` rest on 20,000 random cycles) | the same |
| DRC and LVS | clean | no marker from the kit's KLayout rules and density deck on the GDS with seal ring and fill; LVS 26 of 26 items | the same |
| Antennas | the kit's ratios | `check_antennas` (the `antenna` item) passes; the kit's `antenna.drc` gives no marker; the stricter copy from the flow notes gives two nets at 200.09 and 200.66, under the 220 that the notes accept | `antenna` passes; decks not run |

The IR figures of the own checks rest on the typical Liberty only and are estimates.

## Status

RTL freeze was declared at commit 9b69669. Since then the pad wrappers gained their bond pads (18baebc), the RTL changed for power without a change of function (8d0ee5e, f89de91, reviewed as `doc/design_review.rst` P1 to P4), and three faults were mended in 5683a85. At 53% utilization the frozen netlist gives a core of 2,486 um and a die of 3,186 um.

Closed:

- Specification (`doc/interface.rst`), plan with the derived sizes and budgets (`doc/plan.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Bit-exact reference model with 35 self-tests, and the generated test data in `tests/cases/`.
- Full RTL at LANES=2, chosen at the first synthesis (`runs/first_synthesis.rst`).
- Self-checking top-level testbench of seven tests in twelve runs, with checks for each of the three faults mended in 5683a85 that fail on the RTL before it. Its figures come from monitors on the pins, and the chip's LOST and LATENCY registers must agree with them.
- Power on the workload run at 23.693 mW against the 45.97 mW target (`runs/route_11.rst`, `runs/power_route8.rst`, `runs/power_1.rst`).
- On route-11: every `signoff` item but the `top_layer` tool row, among them setup and hold in every mode and corner, slew, capacitance and fanout, clock slew and port skew, DRC, LVS, equivalence, gate-level bench and crossings. Every own check and its bad-input twin ran to its end on route-11's database, `func-ir` over the whole sweep, and each twin caught every case. The kit's `antenna.drc` gives no marker on its GDS.
- The hand-off views of route-11 (`make handoff HANDOFF_RUN=route-11`, `runs/handoff_route11.rst`), each read back once.
- The hand-off of release 1.0.1 (`make handoff HANDOFF_RUN=route-8`): GDS with seal ring and fill, netlists, abstract LEF, Liberty and SPEF per corner, SDC per mode, pinout, chain definitions and both IR reports, each read back once (`runs/handoff_route8.rst`).

Open:

- The design is not signed off, because `signoff` never gives SIGNOFF PASS while its `top_layer` row fails.
- `routing:top_layer` stays open as a fault of the check: it counts the 47 signal ports, which sit on their TopMetal2 bond pads as a padded chip's ports must. `signoff` 1.6d still counts them (route-11). `make top-layer` stands in for it and passes.
- The clock tree misses its own aims (figures of the tree step of 4195413 on route-10's placement, the same as route-9's): the latest register arrives at 4.66 ns in the groups and 5.12 ns at the far ADC sample registers (aim 3.5 ns), with 379 balance buffers (aim 200), because aligning the ADC branch pads group 0 and the other groups follow it (`runs/tree_trials.rst`).
- Func setup has 19 ps of margin at slow, on the path into bank 0's `A_WEN`, which carries eight hold delay cells, and hold has 42 ps at fast in shift and capture.
- Route-11 reuses route-10's database up to the touch-up, and no `make gds` or `make signoff` has run from a clean checkout since the pin step joined `make gds` (8372aa5).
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

The test command is `make ci`, which `.ci/run` calls after installing missing Debian packages. It runs the reference model's tests, the case check and the four-state reset check, and then `signoff run --only lock,design,bench,coverage,mutants` alongside the flow through detailed placement with its placed-design checks, `signoff run --early` on the placed database, the floorplan and scan target check and its bad-input test. From a clean clone with an empty HOME, `.ci/run` passed at commit 392c717 in 19 minutes (the commit after it changes only this line).

| Command | What it does |
|---|---|
| `make model-test` | reference model self-tests |
| `make cases` / `make cases-check` | regenerate, or compare, the testbench data in `tests/cases/` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make verify` | the same with coverage and mutants |
| `make four-state`, `make scan-sim` | the four-state reset check, and the scan shift simulation on the final netlist |
| `make synth floorplan place` | the flow through placement, into `build/hammerhead` (`BUILD_DIR`, `FLOW_THREADS`) |
| `make cts grt route final gds` | the later stages, up to the GDS with seal ring and fill; `make route` includes the repair on the routed database, the touch-up after it (`make eco`) and the buffer beside each SRAM input still over its slew limit |
| `make handoff HANDOFF_RUN=<run>` | the hand-off views in `build/hammerhead/handoff`, read back and listed in a manifest; `make pinout-doc` writes `doc/pinout.rst` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make region-density` | placed cell area and density of each floorplan region |
| `make func-ir`, `make shift-ir`, `make hold-buffers`, `make top-layer`, `make group-offsets`, `make scan-enable` | the project's own checks on the final database, each with a `-bad` twin |
| `make signoff` | the flow to GDS, the whole sign-off run and every own check; on route-10 the GDS took about 3 h 30 min on 10 threads (the touch-up's four rounds about an hour of it), and the SRAM pin step with finishing, seal ring and fill 20.5 min on route-11; there `signoff run` took 82 min on 8 cores with `drc` the longest item, and `func-ir` 77 min with six power sessions (`IR_JOBS=6`; its default is 4), beside each other |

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
