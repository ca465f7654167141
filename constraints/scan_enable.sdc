# CLOCKS
create_clock -name clk -period 20.0 [get_ports clk]

# MODE
# scan_en moves between shift and capture with test_mode high. This view holds only test_mode, so that the
# scan_en network carries timing. It is read by scripts/scan_enable.tcl alone and by no mode of the sign-off.
set_case_analysis 1 [get_ports test_mode]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# SCAN ENABLE
# The tester changes scan_en only while clk is low, so the change is launched at time zero of a clk period and
# its arrival at each pin it controls is the time that clk must stay low after the change.
set_input_delay 0.0 -clock clk [get_ports scan_en]
