// Two-flop synchronizer on kit flops, cleared by the destination reset.
module hh_sync #(
    parameter int WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    wire [WIDTH-1:0] first;

    for (genvar index = 0; index < WIDTH; index++) begin : gen_bit
        sg13g2_dfrbpq_1 u_first (
            .CLK(clk),
            .RESET_B(rst_n),
            .D(data_in[index]),
            .Q(first[index])
        );

        sg13g2_dfrbpq_1 u_second (
            .CLK(clk),
            .RESET_B(rst_n),
            .D(first[index]),
            .Q(data_out[index])
        );
    end

endmodule
