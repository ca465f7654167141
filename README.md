# Hammerhead-IFR

Hammerhead-IFR is the IF detector and error-correction chip of a two-port vector network analyzer, in IHP SG13G2. It takes four 14-bit receivers (a1, b1, a2, b2) from a DDR ADC at 50 MS/s, mixes each against a shared NCO, waits until 16-sample block sums agree, accumulates a windowed dwell, and applies six-term error correction in block floating point. The corrected S-parameters go to an on-chip trace that the host reads over SPI, while a four-phase handshake steps the synthesizer through the sweep. The chip is one flat level, `hammerhead`, with its 71-pad ring, nine SRAM macros and a 103 MHz core.

![Placed design](runs/placement.png)

## Targets and results

Figures come from the commits and runs named in each row; the runs are recorded in `runs/`. The design is not signed off: the clock tree, routing, GDS and the whole `signoff` run are still open (see Status).

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Logic cells (buffers and ties aside) | planned 31,000; at most 93,000 (1.5 x the locked 62,000) | 51,386 at LANES=2 (53,651 with the first synthesis script; 55,957 at LANES=4) | place-scan-3, synth-lanes | 0febdee, 843f2c5 |
| Utilization at floorplan, scan flops in | 53% | 53.04% | place-stitch, `make check-floorplan` | 0febdee |
| Core and die | core-limited, square | core 2,484.5 um, die 3,185 um, keep-out 497 um | place-stitch | 0febdee |
| Placed func WNS, slow corner, scan flops, clock gates, 5% OCV, 0.3 ns uncertainty | at least -0.49 ns | 0.00 ns (worst slack +0.03 ns), TNS 0.00 | place-stitch | 0febdee |
| Lost samples, every receiver at 50 MS/s | 0 | 0 | verify, test=workload | 9b69669 |
| Write latency, dwell end to trace write | at most 120 cycles | 100 | verify, test=workload | 9b69669 |
| Settle latency, block end to first dwell sample | at most 8 cycles | 3 | verify, test=workload | 9b69669 |
| Shift groups | a third of the flops within one, none above 40% | 2,547 / 2,547 / 2,547 (33.3% each) | place-stitch, `make check-floorplan` | 0febdee |
| Scan chains | six, equal within one flop | 1,273 or 1,274 flops | place-stitch | 0febdee |
| Bench | every run passes | 7 of 7 runs pass | verify | 9b69669 |
| Coverage | 90% of lines and of branches | 100% of lines, 98.99% of branches | verify, `runs/mutants.rst` | 9b69669 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (87%), 17 of 20 in control (85%) | verify, `runs/mutants.rst` | 9b69669 |
| Setup and hold in func, shift and capture, slow and fast | no negative slack | not run (no routed database yet) | | |
| Static IR drop, func and shift | 1.6% at the workload's power (2% at 1.25 times peak) | not run | | |
| Hold buffers | under 8% of cell area | not run | | |

## Status

Closed:

- Specification (`doc/interface.rst`), plan with the derived sizes and budgets (`doc/plan.rst`) and the review table (`doc/design_review.rst`).
- Bit-exact reference model with 35 self-tests, and the generated test data in `tests/cases/`.
- Full RTL at LANES=2, chosen at the first synthesis (`runs/first_synthesis.rst`).
- Self-checking top-level testbench of seven runs; the bench, coverage and mutant checks of `signoff` pass.
- One SDC per mode. The early `signoff` run passes on the placed database (lock, sdc, constrained, exceptions).
- Flow through detailed placement with scan flops, clock gates and stitched chains. Placed func timing meets the period at the slow corner (`runs/first_placement.rst`).
- The project's own checks: floorplan and scan targets (`scripts/check_floorplan.py`), placed-design checks (`flow/scripts/check_placed.tcl`), scan shift simulation (`tests/scan/`), four-state reset check (`tests/four_state/`). Each has a bad-input run that fails as it should.

Open:

- Clock tree, routing, fill, seal ring and GDS, and with them every `signoff` check that needs the routed design. A first trial of the clock tree and global route (`runs/first_global_route.rst`, stage settings in `flow/config_route.mk`, not yet part of the flow) routes globally with no overflow but leaves 2.64 ns of `clk` skew and a WNS of -2.17 ns. The open checks are timing in the three modes at slow and fast, layout, power and IR, DRC and LVS. `signoff/pending` lists only what has been run and failed, which is nothing yet, because the whole run has not been made.
- Shift-mode STA of the delay-line offsets (R9) and hold in shift, the scan shift simulation on the final netlist (it has run on the placed netlist only), shift IR from the shift simulation's activity, hold-buffer area and port-register skew.
- Four mutants survive in the all draw and three in control; `runs/mutants.rst` explains each, and none can be seen at the pins under the specification. `hh_delay_line` and `hh_clock_mux` are kept out of the mutant draw, with the reason in `signoff/hammerhead.toml`.
- The bench accepts `correction_flag` when a direction is written with the settling or lost-lock code, where the specification raises it only for the zero-reference and overflow codes; the RTL follows the specification, but the check is looser than it should be.
- The floorplan check counts every flop at the area of `sg13g2_sdfrbp_1`, the larger of the kit's scan flops, as the flow's core sizing does, so its utilization figure is slightly conservative.
- The cell count is 1.66 times the planned 31,000, mainly the correction engine's four 28x28 multipliers.
- RTL freeze has not been declared.

## Using the repository

Required tools, all on the PATH: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off), `yosys` with `read_slang`, `verilator`, `openroad`, `python3`, `iverilog`, `jq` and `make`, and the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`. The flow runs OpenROAD-flow-scripts from `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls after installing missing Debian packages. It runs the reference model's tests and the case check, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through detailed placement with its placed-design checks, `signoff run --early` on the placed database, the floorplan and scan target check and its bad-input test. From a clean clone with an empty HOME it took 24.5 minutes on 8 threads (commit 70f7fd2).

| Command | What it does |
|---|---|
| `make model-test` | reference model self-tests |
| `make cases` / `make cases-check` | regenerate, or compare, the testbench data in `tests/cases/` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make verify` | the same with coverage and mutants |
| `make four-state`, `make scan-sim` | the four-state reset check, and the scan shift simulation on the final netlist |
| `make synth floorplan place` | the flow, into `build/hammerhead` (`BUILD_DIR`, `FLOW_THREADS`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make signoff` | the whole sign-off run |

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets), `interface.rst` (pins, registers, arithmetic), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file, top `hammerhead` |
| `tb/` | self-checking top-level testbench (Verilator) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) |
| `flow/` | flow settings and scripts |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `runs/` | run table, run records, layout picture and report excerpts |
