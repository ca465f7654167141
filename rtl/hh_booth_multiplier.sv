// Radix-4 Booth multiplier of two 28-bit signed operands, reduced to four carry-save rows.
module hh_booth_multiplier (
    input  wire              clk,
    input  wire  [27:0]      multiplicand,
    input  wire  [27:0]      multiplier,
    input  wire              negate,
    input  wire              enable,          // operands valid
    output logic [3:0][56:0] rows
);

    // PARTIAL PRODUCTS
    // Rows are kept modulo 2^57. Each row's sign extension is replaced by an
    // inverted top bit and one constant, and a negated row gets its +1 in the
    // constant row at the row's own weight.
    wire [28:0] digits;
    wire [29:0] extended;

    assign digits = {multiplier, 1'b0};
    assign extended = {{2{multiplicand[27]}}, multiplicand};

    logic [14:0][56:0] partial;
    logic [13:0]       negative;

    for (genvar row = 0; row < 14; row++) begin : gen_row
        wire        one;
        wire        two;
        wire [29:0] magnitude;
        wire [29:0] bits;

        assign one = digits[2*row+1] ^ digits[2*row];
        assign two = (digits[2*row+2] & ~digits[2*row+1] & ~digits[2*row]) | (~digits[2*row+2] & digits[2*row+1] & digits[2*row]);
        assign negative[row] = digits[2*row+2] ^ negate;
        assign magnitude = one ? extended : (two ? {extended[28:0], 1'b0} : 30'd0);
        assign bits = magnitude ^ {30{negative[row]}};
        assign partial[row] = 57'({~bits[29], bits[28:0]}) << (2 * row);
    end

    function automatic logic [56:0] sign_constant();
        logic [56:0] total;
        total = '0;
        for (int row = 0; row < 14; row++) begin
            total = total - (57'd1 << (29 + 2 * row));
        end
        return total;
    endfunction

    logic [56:0] increments;

    always_comb begin
        increments = '0;
        for (int row = 0; row < 14; row++) begin
            increments[2*row] = negative[row];
        end
    end

    assign partial[14] = sign_constant() | increments;

    // REDUCTION
    // Three carry-save levels take the fifteen rows to four.
    function automatic logic [56:0] carry(logic [56:0] a, logic [56:0] b, logic [56:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    logic [9:0][56:0] level1;
    logic [6:0][56:0] level2;
    logic [4:0][56:0] level3;

    for (genvar group = 0; group < 5; group++) begin : gen_level1
        assign level1[2*group] = partial[3*group] ^ partial[3*group+1] ^ partial[3*group+2];
        assign level1[2*group+1] = carry(partial[3*group], partial[3*group+1], partial[3*group+2]);
    end

    for (genvar group = 0; group < 3; group++) begin : gen_level2
        assign level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
        assign level2[2*group+1] = carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end

    assign level2[6] = level1[9];

    for (genvar group = 0; group < 2; group++) begin : gen_level3
        assign level3[2*group] = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
        assign level3[2*group+1] = carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end

    assign level3[4] = level2[6];

    // STAGE 1
    always_ff @(posedge clk) begin
        if (enable) begin
            rows[0] <= level3[0] ^ level3[1] ^ level3[2];
            rows[1] <= carry(level3[0], level3[1], level3[2]);
            rows[2] <= level3[3];
            rows[3] <= level3[4];
        end
    end

endmodule
