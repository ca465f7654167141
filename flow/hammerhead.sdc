# CLOCKS
create_clock -name clk -period 9.708 [get_ports clk]
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
set_clock_groups -asynchronous -group clk -group adc_clk -group spi_sclk

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
