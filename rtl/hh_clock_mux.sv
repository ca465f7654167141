// Two-input clock mux on a single kit cell.
module hh_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    // The cell is not glitch-free. Its select comes from the test pins, which change only while both clocks are low.
    sg13g2_mux2_1 u_cell (
        .A0(clk0),
        .A1(clk1),
        .S(select),
        .X(clk_out)
    );

endmodule
