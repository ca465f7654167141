include = "signoff/hammerhead.limits.toml"
design = "design.json"
patience = 4

# The flow's results folder and final stage; -D moves them to another build or an earlier stage.
[vars]
results = "build/hammerhead/results"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# CORNERS
# The kit's corners bring the standard cells only, so each adds the pad library of its own supply and temperature.
# The kit gives the reserved pad (sg13g2_IOPadAnalog) a Liberty view only in a dummy library that clashes with the
# real pad views, and the bond pad (bondpad_70x70) none, so signoff/lib holds views of their pins with no arcs.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", "signoff/lib/sg13g2_iopadanalog.lib", "signoff/lib/bondpad_70x70.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", "signoff/lib/sg13g2_iopadanalog.lib", "signoff/lib/bondpad_70x70.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib", "signoff/lib/sg13g2_iopadanalog.lib", "signoff/lib/bondpad_70x70.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SIMULATION
# The bond pad's pin is inout in signoff/lib, and Verilator takes it for a second driver of the chip's inputs.
[sim]
models = ["tb/bondpad_70x70.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# PORTS
# Board drivers and the 5 pF load of the host, the synthesizer and the tester.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000.0

# Scan inputs and outputs are timed against the clock of their own shift group.
[[timing.port]]
name = ["adc_d0[0]", "adc_d1[0]", "adc_d2[0]", "adc_d3[0]", "adc_d0[1]", "adc_d2[1]"]
modes = ["shift"]
input_ns = [3.0, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [8.0, 8.0]

# The output pads' own capacitance limits lie below any board load, while their delay tables reach 10 pF.
[[timing.macro_pin]]
name = ["u_pad_spi_miso.u_cell/pad", "u_pad_sweep_step.u_cell/pad", "u_pad_sweep_dir.u_cell/pad", "u_pad_irq.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "output pads drive the 5 pF board load, within the range of their delay tables"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo*"]
to = ["u_core.u_fifo*.u_write_pointer_sync.*", "u_core.u_fifo*.u_read_pointer_sync.*"]
reason = "Gray pointers of the sample FIFOs, one bit changing per write or read"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo*.entries*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo*"]
to = ["u_core.u_fifo*.u_ready_sync.*", "u_core.u_fifo*.u_overflow_sync.*"]
reason = "write-side ready flag of the ADC reset handshake, and the lost-set toggle"

[[crossing]]
scheme = "reset"
from = ["adc_soft_reset"]
reason = "ADC reset request, asserted asynchronously and released through the ADC domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.request_toggle", "u_core.answer_toggle"]
reason = "toggles of the SPI to core request handshake and of its answer"

[[crossing]]
scheme = "qualified"
from = ["u_core.request_read", "u_core.request_address*", "u_core.request_data*", "u_core.answer_data*"]
reason = "request and answer data, held from the toggle until the next request"

[[crossing]]
scheme = "other"
from = ["u_core.port_ready"]
reason = "port_ready rises once after reset and holds the frame logic in reset until then, and a frame whose first rising spi_sclk edge finds that reset still on stays in reset until spi_cs_n rises"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["out_spi_miso", "u_core.u_spi.bit_count", "u_core.u_spi.command", "u_core.u_spi.frame_refused", "u_core.u_spi.shift"]
reason = "spi_cs_n moves only while spi_sclk is low and still, and its paths into the frame logic are timed against spi_sclk as setup and recovery with its input delay; the clk domain takes it through the synchronizer below"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "sweep_lock"]
reason = "outside pins, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.request_*", "u_core.u_spi.u_answer_sync.*"]
modes = ["func"]
reason = "rst_n releases the SPI request flops while spi_sclk is stopped, since no frame starts within 200 ns of its rise"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released through the core and ADC reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses both reset synchronizers, so the tester drives every flop reset from rst_n"

[[crossing]]
scheme = "static"
from = ["adc_d*", "spi_mosi", "spi_cs_n", "sweep_lock"]
modes = ["shift", "capture"]
reason = "the tester holds functional inputs still through shift and the capture pulses"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, held for the whole of each mode"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted at placement, and each chain end reaches its scan_out pad through an AND with test_mode"

# MUTANTS
# Both wrappers hold one kind of kit cell whose behaviour shows only in the test modes: the delay lines are gated off
# and the group and test clock muxes select their functional input while test_mode and scan_en are low. The scan
# shift simulation exercises them on the netlist, with the delays the cells give there.
[[mutants.keep]]
module = "hh_delay_line"
reason = "its delays are its function, and it clocks only the shift groups"

[[mutants.keep]]
module = "hh_clock_mux"
reason = "one kit mux cell whose select moves only with the test pins"

# POWER
[power]
workload = "test=workload"
mode = "func"
