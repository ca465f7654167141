// Reset synchronizer with asynchronous assert, synchronous release and a test-mode bypass.
module hh_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    wire first;
    wire second;

    sg13g2_dfrbpq_1 u_first (
        .CLK(clk),
        .RESET_B(rst_n),
        .D(1'b1),
        .Q(first)
    );

    sg13g2_dfrbpq_1 u_second (
        .CLK(clk),
        .RESET_B(rst_n),
        .D(first),
        .Q(second)
    );

    // Scan needs every asynchronous reset under pin control, so test mode passes rst_n straight through.
    sg13g2_mux2_1 u_bypass (
        .A0(second),
        .A1(rst_n),
        .S(test_mode),
        .X(rst_n_out)
    );

endmodule
