// Block floating point add and subtract with exponent alignment, ahead of the normalizer.
module hh_bfp_adder (
    input  wire         clk,
    input  wire  [27:0] x_i,
    input  wire  [27:0] x_q,
    input  wire  [11:0] x_exponent,
    input  wire  [27:0] y_i,
    input  wire  [27:0] y_q,
    input  wire  [11:0] y_exponent,
    input  wire         subtract,
    input  wire  [1:0]  stage_enable,     // operands valid at each stage's input
    output logic [29:0] sum_i,
    output logic [29:0] sum_q,
    output logic [11:0] sum_exponent,
    output logic        sum_keep          // the sum is an operand returned as it is
);

    // OPERANDS
    // The second operand is negated exactly, so -(-2^27) needs a 29th bit.
    wire        x_zero;
    wire        y_zero;
    wire [28:0] signed_i;
    wire [28:0] signed_q;

    assign x_zero = (x_i == '0) & (x_q == '0);
    assign y_zero = (y_i == '0) & (y_q == '0);
    assign signed_i = subtract ? -{y_i[27], y_i} : {y_i[27], y_i};
    assign signed_q = subtract ? -{y_q[27], y_q} : {y_q[27], y_q};

    // ALIGNMENT
    // The operand with the larger exponent is kept and the other is shifted
    // right by the difference. Shifts beyond 31 places give the same sign fill.
    wire [12:0] difference;
    wire [12:0] distance;
    wire        x_larger;

    assign difference = {x_exponent[11], x_exponent} - {y_exponent[11], y_exponent};
    assign x_larger = ~difference[12];
    assign distance = x_larger ? difference : -difference;

    logic [28:0] large_i;
    logic [28:0] large_q;
    logic [28:0] small_i;
    logic [28:0] small_q;
    logic [4:0]  shift;
    logic [11:0] exponent;
    logic        keep;

    always_comb begin
        large_i = x_larger ? {x_i[27], x_i} : signed_i;
        large_q = x_larger ? {x_q[27], x_q} : signed_q;
        small_i = x_larger ? signed_i : {x_i[27], x_i};
        small_q = x_larger ? signed_q : {x_q[27], x_q};
        shift = (distance[12:5] != '0) ? 5'd31 : distance[4:0];
        exponent = x_larger ? x_exponent : y_exponent;
        keep = 1'b0;
        if (y_zero) begin
            large_i = {x_i[27], x_i};
            large_q = {x_q[27], x_q};
            small_i = '0;
            small_q = '0;
            exponent = x_exponent;
            keep = 1'b1;
        end else if (x_zero) begin
            large_i = signed_i;
            large_q = signed_q;
            small_i = '0;
            small_q = '0;
            exponent = y_exponent;
            keep = ~subtract;
        end
    end

    // STAGE 1
    logic [28:0] stage_large_i;
    logic [28:0] stage_large_q;
    logic [28:0] stage_small_i;
    logic [28:0] stage_small_q;
    logic [4:0]  stage_shift;
    logic [11:0] stage_exponent;
    logic        stage_keep;

    always_ff @(posedge clk) begin
        if (stage_enable[0]) begin
            stage_large_i <= large_i;
            stage_large_q <= large_q;
            stage_small_i <= small_i;
            stage_small_q <= small_q;
            stage_shift <= shift;
            stage_exponent <= exponent;
            stage_keep <= keep;
        end
    end

    // STAGE 2
    wire [28:0] aligned_i;
    wire [28:0] aligned_q;
    wire [29:0] total_i;
    wire [29:0] total_q;

    assign aligned_i = $signed(stage_small_i) >>> stage_shift;
    assign aligned_q = $signed(stage_small_q) >>> stage_shift;

    hh_prefix_adder #(.WIDTH(30)) u_total_i (
        .a({stage_large_i[28], stage_large_i}),
        .b({aligned_i[28], aligned_i}),
        .sum(total_i)
    );

    hh_prefix_adder #(.WIDTH(30)) u_total_q (
        .a({stage_large_q[28], stage_large_q}),
        .b({aligned_q[28], aligned_q}),
        .sum(total_q)
    );

    always_ff @(posedge clk) begin
        if (stage_enable[1]) begin
            sum_i <= total_i;
            sum_q <= total_q;
            sum_exponent <= stage_exponent;
            sum_keep <= stage_keep;
        end
    end

endmodule
