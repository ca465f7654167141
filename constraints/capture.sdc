# CLOCKS
# In capture every group mux selects the root, so one clock at speed reaches all three groups, and the ADC
# and SPI domains take it through their test clock muxes.
create_clock -name clk -period 9.708 [get_ports clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Capture holds test_mode high and scan_en low. The test clock muxes stay on the group clocks, the delay lines
# are gated off, and every scan flop takes its D input for the capture pulses.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# TESTER PINS
# The tester sets every input at the end of shift and holds it through the launch and capture pulses, so no
# input is timed at speed. Each gets a bound of one capture period in place of an input delay, and no hold check.
set held_inputs [get_ports {adc_d* spi_mosi spi_cs_n sweep_lock rst_n}]
set_max_delay 9.708 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# Outputs are strobed only after scan_en has risen again, so they get the same bound and no hold check.
set strobed_outputs [get_ports {spi_miso sweep_step sweep_dir irq scan_out*}]
set_max_delay 9.708 -ignore_clock_latency -to $strobed_outputs
set_false_path -hold -to $strobed_outputs
