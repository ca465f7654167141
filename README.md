# Hammerhead-IFR

Hammerhead-IFR is the IF detector and error-correction chip of a two-port vector network analyzer, in IHP SG13G2. It takes four 14-bit receivers (a1, b1, a2, b2) from a DDR ADC at 50 MS/s, mixes each against a shared NCO, waits until 16-sample block sums agree, accumulates a windowed dwell, and applies six-term error correction in block floating point. The corrected S-parameters go to an on-chip trace that the host reads over SPI, while a four-phase handshake steps the synthesizer through the sweep. The chip is one flat level, `hammerhead`, with its 71-pad ring, nine SRAM macros and a 103 MHz core.

![Routed design of run route-8, signal routing on Metal2 to Metal5](runs/layout.png)

## Release 1.0

Release 1.0 is commit ba96ff8. Its run is `route-8`: `make signoff FLOW_THREADS=8 SIGNOFF_CORES=8` on a clean checkout of that commit with an empty build folder, 5 hours 3 minutes from RTL to the last own check (`runs/route_8.rst`). It ended `SIGNOFF OPEN`: 29 items passed, and only `routing` is open, on its `top_layer` row. The hand-off views were built from the same database by `make handoff HANDOFF_RUN=route-8` (`runs/handoff_route8.rst`).

Release 1.0.1 is commit 27a4996, with the same layout. Its hand-off rebuilt the corner parasitics and timing views of route-8's database with the sign-off corners' scaling (capacitance by 1.12 and 0.88, nominal resistance), and `make group-offsets` also checks the group muxes against the tester's 25 ns of `clk` low. The flow scripts that build the database are those of ba96ff8. The bad-input twins, the mux margin and the antenna decks were run on route-8's database after the release (`runs/checks_route8.rst`). After release 1.0.1 the flow gained the SRAM input diodes (`SRAM_DIODES`, on by default, `runs/diodes_trial.rst`) and the changes of release 1.1 below, which no whole `make signoff` has run yet. The table below keeps route-8's figures, since route-8 is the release.

The design is not signed off, since only SIGNOFF PASS counts, and `signoff` keeps `routing:top_layer` open: it counts the 47 signal ports, which lie on their TopMetal2 bond pads as a padded chip's ports must. That row stands in `signoff/pending` as a fault of the check, and `make top-layer` stands in for it. Every other item and every own check passed on route-8.

## Release 1.1, in progress

Release 1.1 is to cut the power on the workload run to at most 45.97 mW (10% below route-8's 51.08 mW) with the same bench, workload, period and corner, rebuild the clock tree and widen the timing margins. It is not made yet: no whole `make signoff` has run its flow. The work so far is on main (figures of this section from the runs named, not from a release):

- Measurement (`runs/power_route8.rst`): on route-8's database, rebuilt from a clean checkout of ba96ff8, the clock network takes 24.6 mW of the 51.08 mW, 11.2 mW of it in 1,213 leaf buffers that the tree builder made `sg13g2_buf_16`. A third of the sequential power goes to registers clocked on every cycle while they hold: the SRAM capture rows, the correction engine's pipeline (busy 14.5% of the time) and the lanes' accumulators and window stages outside the dwell. The SRAMs are enabled on 0.2 to 0.3% of the cycles and draw 0.55 mW.
- RTL (8d0ee5e, f89de91): those registers load only when they take data, so that synthesis gates their clocks (6,343 of 7,653 flops behind 132 clock gates, against 3,999 of 7,650 behind 121), and the SRAM wrappers hold the read enable low on idle cycles. The locked bench passes unchanged, coverage is 100% of lines and 99.07% of branches, mutants 26 of 30 and 18 of 20, and two outside reviews showed no fault (`doc/design_review.rst`, P1 to P4).
- Clock tree (9da4c45, cd88cab): `buf_16` branches 400 um apart and `buf_8` leaves, feed buffers at the clock pad, the group muxes and the test muxes, the groups balanced on their latest leaf and the ADC and SPI test branches on their mean against their group's mean (`runs/tree_trials.rst`).
- Margins: the core transition limit of 1.263 ns in `constraints/core_limits.sdc`, read by the flow after every mode SDC (6794bb9); the repair stage takes its procedures from `eco_common.tcl` and keeps nominal resistance, as `signoff` does (4bc2244). `make func-ir` now traces the whole 512-point sweep.
- Trial power-1 (flow of 5116303, from synthesis at 6 threads): `signoff` power gave 23.01 mW on its final database, 55% below route-8, with the clock network at 8.57 mW (`runs/power_1.rst`). The same database fails `slack` (-0.075 ns on one endpoint), `clocks` (the ADC capture registers 0.651 ns from the `adc_clk` mean in func, clock slew of 246 ps at two registers) and `electrical` (slew at four error-term macros' clock pins, 68.8 fF on two point-table outputs). The tree stage of cd88cab and cc2447b answers the clock items on placement parasitics; no routed run has checked it yet.

| Figure | Route-8 (release 1.0.1) | Power-1 trial | Release 1.1 target |
|---|---|---|---|
| Power on the workload run | 51.08 mW | 23.01 mW | at most 45.97 mW |
| Clock network power | 24.60 mW | 8.57 mW | |
| Sequential power | 19.32 mW | 8.32 mW | |
| Combinational power | 6.43 mW | 5.96 mW | |
| Latest register clock arrival, slow (tree stage) | 5.69 ns | 5.27 ns | 3.5 ns |
| Balance buffers | 481 | 297 | at most 200 |
| Setup at slow, func and capture | +0.015 ns | -0.075 ns (1 endpoint) | at least +0.10 ns |
| Hold at fast | +0.075 ns | +0.096 ns | at least +0.05 ns |
| Func IR, 1.25 x peak, whole 512-point sweep | VDD 0.98%, VSS 0.76% at 61.17 mW (route-8 database) | not run | 2% per rail |

## Targets and results

Every figure is from route-8 (commit ba96ff8) unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Logic cells (buffers and ties aside) | planned 31,000; at most 93,000 (1.5 x the locked 62,000) | 51,386 at LANES=2 (55,957 at LANES=4) | place-scan-3, synth-lanes (0febdee, 843f2c5) |
| Utilization at floorplan, scan flops in | 53% | 52.36% with the netlist's own flop cells (53.52% with the 9,425 tie cells) | route-8, `make check-floorplan` |
| Core and die | core-limited, square; die at most 10,150,596 um2 | core 2,486 um (2,485.44 as placed), die 3,186 um, 10,150,596 um2 | route-8 |
| Setup, func and capture, slow, 5% OCV | no negative slack | +0.015 ns (`_201391_` to `_196791_`); -0.850 ns after the first detailed route, -0.174 ns after the repair stage and -0.018 ns after the touch-up in the flow's own timing | route-8 |
| Hold, every mode, slow and fast | no negative slack | +0.075 ns at fast (func and capture), +0.080 ns in shift | route-8 |
| Setup, shift | no negative slack | +0.700 ns at slow | route-8 |
| Slew, capacitance, fanout | the Liberty limits | no pin over (`electrical`, 28 of 28 items) | route-8 |
| Clock slew and port skew | 150 ps at typ; port skew 0.6 ns in every mode | met (`clocks`, 21 of 21 items); shift port skew 0.595 ns for `clk_group0` and 0.427 ns for `clk_group2` on touchup-8b, whose database route-8 repeats | route-8, touchup-8b |
| Latest clock leaf, func, slow | 3.0 ns (own aim) | 5.006 ns after the balance (placement parasitics) | route-8 |
| Shift group offsets (R9) | at least 3 ns a step at fast | 3.80 and 3.64 ns (slow 8.55 and 8.43 ns) | route-8, `make group-offsets` |
| Group mux switching, slow | last delayed pulse gone within the 25 ns of `clk` low before `scan_en` changes | group 2 falls at its mux 19.88 ns after `clk`, 5.12 ns to spare (group 1 14.08 ns) | route-8 database, `make group-offsets` of 27a4996 |
| Static IR drop, func, 1.25 x peak | 2% per rail | VDD 0.97%, VSS 0.75% (peak window 60.47 mW, estimate) | route-8, `make func-ir` |
| Static IR drop, func workload | 1.6% at the workload's power | VDD 0.44%, VSS 0.39% at 51.08 mW | route-8, `signoff` ir |
| Static IR drop, shift, 1.25 x peak | 2% per rail | VDD 0.88%, VSS 0.72% (peak window 93.90 mW, estimate) | route-8, `make shift-ir` |
| Hold buffers | under 8% of cell area | 1.61% (1,266 delay cells) | route-8, `make hold-buffers` |
| Shift groups | a third of the flops within one, none above 40% | 2,547 / 2,547 / 2,547 (33.3% each) | route-8, `make check-floorplan` |
| Scan chains | six, equal within one flop | 1,273 or 1,274 flops; the shift simulation passes on the final netlist (11,702,190 flop states) | route-8, `make scan-sim` |
| Lost samples, every receiver at 50 MS/s | 0 | 0, from the bench's pin monitors, and LOST agrees | route-8 (`bench`) |
| Write latency, dwell end to trace write | at most 120 cycles | 100, from the pin monitors, and LATENCY agrees | route-8 (`bench`) |
| Settle latency, block end to first dwell sample | at most 8 cycles | 3, from the pin monitors, and LATENCY agrees | route-8 (`bench`) |
| Bench on RTL and on the netlists | every run passes | RTL 12 of 12 items, final netlist 14 of 14 (`gatesim`), and the func IR workload run on the final netlist | route-8 |
| Coverage | 90% of lines and of branches | 100% lines, 98.99% branches | verify (113ceb5); passes on route-8 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | verify (113ceb5); passes on route-8 with the same seven survivors |
| Equivalence, RTL against the final netlist | proved | `equiv` and `rtl` pass (216 of 26,107 compare points of `rtl` rest on 20,000 random cycles) | route-8 |
| DRC and LVS | clean | DRC clean: the kit's KLayout rules and density deck give no marker on the GDS with seal ring and fill; LVS 26 of 26 items | route-8 |
| Antennas | the kit's ratios | `check_antennas` (the `antenna` item) and the kit's `antenna.drc` on the GDS: none over; the stricter copy of the flow notes: three nets over 200, one of them over its 220 (226.9 on a TR1 input) | route-8, route-8 database (`runs/checks_route8.rst`) |

`verify` is `make verify` (`signoff run --only lock,design,bench,coverage,mutants`) on the frozen RTL with the bench of 113ceb5. The IR figures rest on the typical Liberty only and are estimates.

## Status

RTL freeze is declared at commit 9b69669. Since then the pad wrappers have changed (18baebc): each holds its bond pad cell, which has no logic, so that the synthesized netlist holds the 71 bond pads that the floorplan places. For release 1.1 the RTL changed for power (8d0ee5e, f89de91), without a change of function, under the outside review of `doc/design_review.rst`. At 53% utilization the frozen netlist gives a core of 2,486 um and a die of 3,186 um (die area 10,150,596 um2, the specification's outline goal).

Closed:

- Specification (`doc/interface.rst`), plan with the derived sizes and budgets (`doc/plan.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Bit-exact reference model with 35 self-tests, and the generated test data in `tests/cases/`.
- Full RTL at LANES=2, chosen at the first synthesis (`runs/first_synthesis.rst`), frozen at 9b69669.
- Self-checking top-level testbench of seven runs. Its figures come from monitors on the pins, and the chip's LOST and LATENCY registers must agree with them. The bench, coverage and mutant checks of `signoff` pass (`runs/mutants.rst`).
- Timing in every mode and corner: setup at slow in func, capture and shift, hold at slow and fast, slew, capacitance, clock slew and port skew all pass on route-8. They rest on the data-flow floorplan (`runs/closure_1.rst`, `runs/route_3.rst`, `runs/route_4.rst`), the far-leaf clock buffers and row-crossing register sizing (`runs/route_7.rst`), the repair stage on the routed database and two touch-up rounds on the extraction of the final wires (`runs/route_8.rst`).
- Equivalence of the final netlist with the RTL (`equiv`, `rtl`). Route-7's `rtl` failure came from the names of the scan input delay nets, which the check took for the names of the registers behind them; the step now leaves the tool's own names (`runs/route_8.rst`).
- Static IR drop within the limit in both modes at 1.25 times peak, from the six core pads per rail: func 0.97% and shift 0.88% on the worst rail (estimates on the typical Liberty). The func check's workload run now starts every register at zero; its failures on route-7 followed the random start values (`runs/route_8.rst`).
- DRC with the kit's decks and LVS (`runs/route_6.rst` for the fill and density fixes).
- The project's own checks, each with a bad-input run that fails as it should: floorplan and scan targets, placed-design checks, scan shift simulation on the final netlist, four-state reset check, func IR and shift IR at 1.25 times peak, hold-buffer area, top layer of signal wires and the shift group offsets with the group mux margin. All pass on route-8, and every bad-input twin was run again on route-8's database and caught each case.
- The hand-off (`make handoff HANDOFF_RUN=route-8`): GDS with seal ring and fill, netlists with and without supplies, abstract LEF, Liberty and SPEF per corner, SDC per mode, pinout, chain definitions and both IR reports, each read back once by a tool that uses it, with a manifest (`runs/handoff_route8.rst`). The corner views of release 1.0.1 use the sign-off corners' parasitic scaling.

Open:

- Release 1.1 is not made: no whole `make signoff` has run the flow of main since release 1.0. `signoff/pending` lists the misses of trial power-1 (setup, clocks, electrical) and the tree's own aims; a row that the release run no longer needs must be removed before it is recorded. Trial power-1 shows the power target met by a wide margin, and its routed tree failed `clocks`, which the tree stage of cd88cab answers on placement parasitics only (see Release 1.1 above). The SRAM input diodes and the removal of the touch-up's ADC test mux feed (now built at the tree stage) reach a release with that run.
- `routing:top_layer` stays open as a fault of the check: it counts the 47 signal ports, which sit on their TopMetal2 bond pads as a padded chip's ports must. `make top-layer` stands in for it and passes. This row is why the verdict is SIGNOFF OPEN and not SIGNOFF PASS.
- Setup at slow has 15 ps of margin and `clk_group0`'s port skew in shift 5 ps (0.595 ns against 0.6 ns), so a small change of the flow or the tools can break either. The worst setup path runs through an `sg13g2_a221oi_1` driving 116 fF with a 2.29 ns slew (`runs/route_8_paths.txt`). With the two new steps, diodes-feed-8 has 38 ps of setup margin and 15 ps of skew margin. The skew stays thin because the ADC registers at group 0's ports sit near the late end of a group tree that spans 1.3 ns, and the balance aligns the test mux branches with the latest leaf, not the mean.
- The clock tree misses its targets of release 1.1: on trial T12 the latest register arrives at 4.79 ns (target 3.5 ns) with 414 balance buffers (target 200), because aligning the ADC branch pads group 0, the other groups follow it, and the ADC tree is padded inside to hold its port registers at its mean (`runs/tree_trials.rst`).
- The term write data, addresses and enables of ET0 to ET3 cross rows 2 and 3 from channel 2 without a register at the crossing. The 200 um centre gap carries them, but the RTL has no register there.
- The placer puts the SPI and register flops near the core centre, not beside their pads as the plan first had it (`doc/plan.rst`).
- Four mutants survive in the all draw and two in control on the RTL of release 1.1 (three in control on release 1.0's); `runs/mutants.rst` explains each. `hh_delay_line` and `hh_clock_mux` are kept out of the mutant draw, with the reason in `signoff/hammerhead.toml`.
- `rtl` is not a full proof: 216 of its 26,107 compare points (in the correction engine's operand selection) rest on 20,000 random cycles.
- Route-8's func IR figure simulates 64 of the 512 points of the sweep. The whole sweep, which `make func-ir` now traces, gave VDD 0.98% and VSS 0.76% at 1.25 times a 61.17 mW peak window on route-8's rebuilt database; it has not yet run on the new flow. Every power and drop figure of both IR reports rests on the typical Liberty only. The workload run starts every register at zero, so it does not show what a random start would do; the four-state check covers reset instead.
- The cell count is 1.66 times the planned 31,000, mainly the correction engine's four 28x28 multipliers.
- The stricter antenna deck of the flow notes flags one input of TR1 (probably `A_MEN`) at a ratio of 226.9, above the 220 that the notes accept, and two other nets at 201.3 and 203.2. The kit's deck and `check_antennas` pass them, because the SRAM's LEF has no antenna areas for the macro's own Metal2. A diode beside each SRAM input at the tree stage cures it: on trial diodes-8 (route-8's placement, commit d3827b8) the stricter deck's worst ratio fell to 203.2 on a standard-cell net, but `clk_group0`'s shift port skew rose to 0.617 ns (`runs/diodes_trial.rst`). With the ADC test mux feed of cf2087f the skew is 0.585 ns (diodes-feed-8), so the step is now on by default, and it reaches the release with the next whole run.
- The core transition limit is not judged by `signoff`: with it in the mode SDCs, `signoff` held the bond pads of the output pads to it (5.4 ns into the 5 pF board load) and refused them as listed pad pins, so it lives in `constraints/core_limits.sdc`, which only the flow reads. The flow's own timing reports count the pins over it.
- `routing:top_layer` was tried again with `signoff` 1.6d on route-8's rebuilt database: unchanged, 47 ports on their bond pads.

## Using the repository

Required tools, all on the PATH: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off, and `make top-layer` stands in for its `routing:top_layer` item, see Status), `yosys` with `read_slang`, `verilator`, `openroad`, `python3`, `iverilog`, `jq`, `make`, `klayout` (seal ring and fill) and ImageMagick `convert` (pictures), and the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`. The flow runs OpenROAD-flow-scripts from `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls after installing missing Debian packages. It runs the reference model's tests, the case check and the four-state reset check, and then `signoff run --only lock,design,bench,coverage,mutants` alongside the flow through detailed placement with its placed-design checks, `signoff run --early` on the placed database, the floorplan and scan target check and its bad-input test. From a clean clone with an empty HOME, `.ci/run` passed at commit ec4c7a3 in 25 minutes.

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
| `make signoff` | the flow to GDS, the whole sign-off run and every own check; on route-8 it took 5 hours 3 minutes from a clean build folder (2 h 49 min to the GDS on 8 threads, 1 h 35 min of `signoff run` on 8 cores with `drc` the longest item at 5,711 s, 39 min of own checks) |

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
