# CLOCKS
create_clock -name clk -period 20.0 [get_ports clk]

# Each shift group is named at the output of its group mux, so that the group boundaries below can be told
# apart. Groups 1 and 2 reach their mux through one and two delay lines, and their offsets stay in the
# propagated latency. The ADC and SPI domains follow groups 0 and 2 through their test clock muxes.
create_generated_clock -name clk_group0 -source [get_ports clk] -divide_by 1 -combinational \
    [get_pins u_clock_reset.u_group_mux0.u_cell/X]
create_generated_clock -name clk_group1 -source [get_ports clk] -divide_by 1 -combinational \
    [get_pins u_clock_reset.u_group_mux1.u_cell/X]
create_generated_clock -name clk_group2 -source [get_ports clk] -divide_by 1 -combinational \
    [get_pins u_clock_reset.u_group_mux2.u_cell/X]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift holds both test pins high. Together they select the delay lines at the group muxes, put the ADC and
# SPI domains on group clocks, and switch every scan flop to its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# SCAN INPUTS
# The tester drives each scan input 3 to 6 ns after its group's clock leaves the group mux, and strobes each
# scan output 12 ns after it. Groups 1 and 2 therefore see their pins later than group 0 by the offsets.
set group0_inputs [get_ports {adc_d0[0] adc_d1[0]}]
set group1_inputs [get_ports {adc_d2[0] adc_d3[0]}]
set group2_inputs [get_ports {adc_d0[1] adc_d2[1]}]

set_input_delay -clock clk_group0 -max 6.0 $group0_inputs
set_input_delay -clock clk_group0 -min 3.0 $group0_inputs
set_input_delay -clock clk_group1 -max 6.0 $group1_inputs
set_input_delay -clock clk_group1 -min 3.0 $group1_inputs
set_input_delay -clock clk_group2 -max 6.0 $group2_inputs
set_input_delay -clock clk_group2 -min 3.0 $group2_inputs

# SCAN OUTPUTS
set_output_delay -clock clk_group0 -max 8.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock clk_group0 -min 8.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock clk_group1 -max 8.0 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay -clock clk_group1 -min 8.0 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay -clock clk_group2 -max 8.0 [get_ports {scan_out[4] scan_out[5]}]
set_output_delay -clock clk_group2 -min 8.0 [get_ports {scan_out[4] scan_out[5]}]

# FUNCTIONAL PINS
# The tester holds the other inputs still during shift. They reach only D pins, which the scan enable leaves
# unused, and reset pins, so each gets a bound of one shift period in place of an input delay, and no hold check.
set held_inputs [get_ports {spi_mosi spi_cs_n sweep_lock rst_n}]
foreach port [get_ports adc_d*] {
    if {$port ni [concat $group0_inputs $group1_inputs $group2_inputs]} { lappend held_inputs $port }
}
set_max_delay 20.0 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# The tester does not strobe the functional outputs during shift, so each gets a bound of one shift period
# in place of an output delay, and no hold check.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {spi_miso sweep_step sweep_dir irq}]
set_false_path -hold -to [get_ports {spi_miso sweep_step sweep_dir irq}]

# GROUP BOUNDARIES
# The D pins of a group's flops and the GATE pins of its clock gates.
proc group_endpoints {clock} {
    set flops [all_registers -clock $clock -edge_triggered -cells]
    set pins [get_pins -quiet -of_objects $flops -filter "name == D"]
    foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
        set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
        if {$clock in [lmap reaching [get_property $clock_pin clocks] { get_name $reaching }]} {
            lappend pins {*}[get_pins -of_objects $gate -filter "name == GATE"]
        }
    }
    return $pins
}

set group_pins(0) [group_endpoints clk_group0]
set group_pins(1) [group_endpoints clk_group1]
set group_pins(2) [group_endpoints clk_group2]

# scan_en high selects the scan input of every flop and opens every clock gate, so no functional path from one
# group into another carries data in shift. The kit's scan flops and clock gates still check D and GATE, and
# with the group offsets each such path would need 3 to 17 ns of hold delay that func setup can't give. These
# paths are cut from each group's clock to the D and GATE pins of the other groups. Chain paths end at scan
# inputs and stay timed. The scan shift simulation with random functional inputs covers this exception.
set_false_path -from [get_clocks clk_group0] -to [concat $group_pins(1) $group_pins(2)]
set_false_path -from [get_clocks clk_group1] -to [concat $group_pins(0) $group_pins(2)]
set_false_path -from [get_clocks clk_group2] -to [concat $group_pins(0) $group_pins(1)]


# ADC RESET REQUEST
# With test_mode high the ADC domain's reset request is rst_n alone, so adc_soft_reset, which shifts like any
# scan flop, cannot reach an ADC reset pin. Synthesis builds the request from gates whose other inputs both
# follow rst_n, so no constant blocks the arc, and it would be timed across the group offset. The scan shift
# simulation, which shifts random data through adc_soft_reset and through every ADC-domain chain, covers this.
set_false_path -through [get_nets adc_soft_reset] -to [get_pins -of_objects [all_registers -cells] -filter "name == RESET_B"]
