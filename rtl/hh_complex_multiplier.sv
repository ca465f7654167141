// Complex multiplier of four Booth arrays with an optional conjugate on the second operand.
module hh_complex_multiplier (
    input  wire         clk,
    input  wire  [27:0] a_i,
    input  wire  [27:0] a_q,
    input  wire  [27:0] b_i,
    input  wire  [27:0] b_q,
    input  wire         conjugate,
    input  wire  [2:0]  stage_enable,     // operands valid at each stage's input
    output logic [56:0] product_i,
    output logic [56:0] product_q
);

    // PRODUCTS
    // The signs of the complex sum are applied inside the arrays, so that
    // conj(b) never needs -b_q, which can be 2^27.
    logic [3:0][56:0] rows_ii;
    logic [3:0][56:0] rows_qq;
    logic [3:0][56:0] rows_iq;
    logic [3:0][56:0] rows_qi;

    hh_booth_multiplier u_ii (
        .clk(clk),
        .multiplicand(a_i),
        .multiplier(b_i),
        .negate(1'b0),
        .enable(stage_enable[0]),
        .rows(rows_ii)
    );

    hh_booth_multiplier u_qq (
        .clk(clk),
        .multiplicand(a_q),
        .multiplier(b_q),
        .negate(~conjugate),
        .enable(stage_enable[0]),
        .rows(rows_qq)
    );

    hh_booth_multiplier u_iq (
        .clk(clk),
        .multiplicand(a_i),
        .multiplier(b_q),
        .negate(conjugate),
        .enable(stage_enable[0]),
        .rows(rows_iq)
    );

    hh_booth_multiplier u_qi (
        .clk(clk),
        .multiplicand(a_q),
        .multiplier(b_i),
        .negate(1'b0),
        .enable(stage_enable[0]),
        .rows(rows_qi)
    );

    // SUMS
    // Each part adds eight carry-save rows down to two in four levels.
    function automatic logic [1:0][56:0] reduce(logic [7:0][56:0] rows);
        logic [5:0][56:0] level1;
        logic [3:0][56:0] level2;
        logic [2:0][56:0] level3;
        logic [1:0][56:0] level4;
        for (int group = 0; group < 2; group++) begin
            level1[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
            level1[2*group+1] = majority(rows[3*group], rows[3*group+1], rows[3*group+2]);
        end
        level1[4] = rows[6];
        level1[5] = rows[7];
        for (int group = 0; group < 2; group++) begin
            level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
            level2[2*group+1] = majority(level1[3*group], level1[3*group+1], level1[3*group+2]);
        end
        level3[0] = level2[0] ^ level2[1] ^ level2[2];
        level3[1] = majority(level2[0], level2[1], level2[2]);
        level3[2] = level2[3];
        level4[0] = level3[0] ^ level3[1] ^ level3[2];
        level4[1] = majority(level3[0], level3[1], level3[2]);
        return level4;
    endfunction

    function automatic logic [56:0] majority(logic [56:0] a, logic [56:0] b, logic [56:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // STAGE 2
    logic [1:0][56:0] pair_i;
    logic [1:0][56:0] pair_q;

    always_ff @(posedge clk) begin
        if (stage_enable[1]) begin
            pair_i <= reduce({rows_qq, rows_ii});
            pair_q <= reduce({rows_qi, rows_iq});
        end
    end

    // STAGE 3
    wire [56:0] total_i;
    wire [56:0] total_q;

    hh_prefix_adder #(.WIDTH(57)) u_total_i (
        .a(pair_i[0]),
        .b(pair_i[1]),
        .sum(total_i)
    );

    hh_prefix_adder #(.WIDTH(57)) u_total_q (
        .a(pair_q[0]),
        .b(pair_q[1]),
        .sum(total_q)
    );

    always_ff @(posedge clk) begin
        if (stage_enable[2]) begin
            product_i <= total_i;
            product_q <= total_q;
        end
    end

endmodule
