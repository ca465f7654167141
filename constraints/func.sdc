# CLOCKS
create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Both test pins are low in normal operation. test_mode low steers the ADC and SPI clock muxes to their own
# pins and gates off the delay lines, and scan_en low keeps every scan flop on its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ADC BUS
# Each pin carries one half of a sample after every edge of the forwarded clock, so both edges launch.
set adc_data [get_ports adc_d*]
set_input_delay -clock adc_clk -max 4.5 $adc_data
set_input_delay -clock adc_clk -min 1.0 $adc_data
set_input_delay -clock adc_clk -clock_fall -max 4.5 -add_delay $adc_data
set_input_delay -clock adc_clk -clock_fall -min 1.0 -add_delay $adc_data

# SPI
# The host changes its outputs 9 ns after the falling edge and samples spi_miso on the rising edge.
# spi_cs_n also clears the frame logic, so its fall is timed as recovery against the first rising edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 9.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 9.0 $spi_inputs

set_output_delay -clock spi_sclk -max 8.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 8.0 [get_ports spi_miso]

# CLOCK CROSSINGS
# The three clocks are asynchronous. Every path between two of them ends at a two-flop synchronizer, at a FIFO
# word that the read pointer selects, or at handshake data held until its toggle is seen. Such a path is bounded
# by one core period without clock latency, which keeps the Gray pointer bits within one capture edge of each
# other and lets held data settle before its toggle clears the synchronizer. A hold check has no meaning there.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks {adc_clk spi_sclk}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks {adc_clk spi_sclk}]

# spi_cs_n also feeds the core synchronizer that tells the register port a frame has ended. Its bound counts
# from the falling spi_sclk edge, so it holds the 9 ns outside delay plus one core period.
set_max_delay 18.708 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]

# ASYNCHRONOUS PINS
# sweep_lock is a level from the synthesizer, and rst_n asserts at any time. Each is taken by a two-flop
# synchronizer at its pad, so it gets a bound of one core period in place of an input delay, and no hold check.
# rst_n also releases the SPI request flops directly, which is safe because the host starts no frame within
# 200 ns of its rise.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports {sweep_lock rst_n}]
set_false_path -hold -from [get_ports {sweep_lock rst_n}]

# sweep_step, sweep_dir and irq are levels that the synthesizer and the host sample at their own pace. Each
# leaves a flop with no logic after it, so it gets a bound of one core period in place of an output delay.
set_max_delay 9.708 -ignore_clock_latency -to [get_ports {sweep_step sweep_dir irq}]
set_false_path -hold -to [get_ports {sweep_step sweep_dir irq}]

# SCAN OUTPUTS
# Each chain end reaches its scan_out pad through an AND with test_mode, so in functional mode scan_out is held
# low and has no path to time.
