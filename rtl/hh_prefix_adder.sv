// Kogge-Stone adder for the wide sums that must close within one stage.
module hh_prefix_adder #(
    parameter int WIDTH = 57
) (
    input  wire  [WIDTH-1:0] a,
    input  wire  [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] generate_bits [LEVELS+1];
    logic [WIDTH-1:0] propagate_bits [LEVELS+1];

    always_comb begin
        generate_bits[0] = a & b;
        propagate_bits[0] = a ^ b;
        for (int level = 0; level < LEVELS; level++) begin
            for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
                if (bit_index >= (1 << level)) begin
                    generate_bits[level+1][bit_index] = generate_bits[level][bit_index] | (propagate_bits[level][bit_index] & generate_bits[level][bit_index-(1<<level)]);
                    propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][bit_index-(1<<level)];
                end else begin
                    generate_bits[level+1][bit_index] = generate_bits[level][bit_index];
                    propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
                end
            end
        end
    end

    assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
