// Clock muxes, shift delay lines and reset synchronizers of the chip.
module hh_clock_reset (
    input  wire clk,
    input  wire adc_clk,
    input  wire spi_sclk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire scan_en,
    input  wire adc_soft_reset,  // from the core, clk domain
    output wire clk_group0,
    output wire clk_group1,
    output wire clk_group2,
    output wire adc_clock,
    output wire spi_clock,
    output wire core_rst_n,
    output wire adc_rst_n
);

    // SHIFT GROUP CLOCKS
    wire shift;
    wire delayed_once;
    wire delayed_twice;

    assign shift = test_mode & scan_en;

    hh_delay_line u_delay1 (
        .clk_in(clk),
        .enable(shift),
        .clk_out(delayed_once)
    );

    hh_delay_line u_delay2 (
        .clk_in(delayed_once),
        .enable(shift),
        .clk_out(delayed_twice)
    );

    // Group 0 takes the root on both inputs, so that every group passes one mux cell in every mode.
    hh_clock_mux u_group_mux0 (
        .clk0(clk),
        .clk1(clk),
        .select(shift),
        .clk_out(clk_group0)
    );

    hh_clock_mux u_group_mux1 (
        .clk0(clk),
        .clk1(delayed_once),
        .select(shift),
        .clk_out(clk_group1)
    );

    hh_clock_mux u_group_mux2 (
        .clk0(clk),
        .clk1(delayed_twice),
        .select(shift),
        .clk_out(clk_group2)
    );

    // TEST CLOCK MUXES
    hh_clock_mux u_adc_clock_mux (
        .clk0(adc_clk),
        .clk1(clk_group0),
        .select(test_mode),
        .clk_out(adc_clock)
    );

    hh_clock_mux u_spi_clock_mux (
        .clk0(spi_sclk),
        .clk1(clk_group2),
        .select(test_mode),
        .clk_out(spi_clock)
    );

    // RESET SYNCHRONIZERS
    wire adc_reset_request_n;

    // The soft reset is masked in test mode, so that the ADC domain reset stays under pin control.
    assign adc_reset_request_n = rst_n & ~(adc_soft_reset & ~test_mode);

    hh_reset_sync u_core_reset_sync (
        .clk(clk_group0),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    hh_reset_sync u_adc_reset_sync (
        .clk(adc_clock),
        .rst_n(adc_reset_request_n),
        .test_mode(test_mode),
        .rst_n_out(adc_rst_n)
    );

endmodule
