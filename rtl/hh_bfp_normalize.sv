// Block floating point normalizer with round half up and carry re-normalization.
module hh_bfp_normalize (
    input  wire         clk,
    input  wire  [56:0] in_i,
    input  wire  [56:0] in_q,
    input  wire  [13:0] in_exponent,
    input  wire         in_keep,          // pass the mantissas unshifted
    input  wire  [1:0]  stage_enable,     // input valid at each stage
    output logic [27:0] out_i,
    output logic [27:0] out_q,
    output logic [11:0] out_exponent,
    output logic        out_zero
);

    // BIT LENGTH
    // The bit length of a negative value is that of its complement, so both
    // mantissas are folded onto their magnitudes before the leading-one search.
    wire [63:0] folded;

    assign folded = {7'd0, (in_i ^ {57{in_i[56]}}) | (in_q ^ {57{in_q[56]}})};

    logic [63:0] found [7];
    logic [5:0]  place [7][64];

    always_comb begin
        found[0] = folded;
        for (int node = 0; node < 64; node++) begin
            place[0][node] = '0;
        end
        for (int level = 1; level < 7; level++) begin
            found[level] = '0;
            for (int node = 0; node < 64; node++) begin
                place[level][node] = '0;
            end
            for (int node = 0; node < (64 >> level); node++) begin
                found[level][node] = found[level-1][2*node+1] | found[level-1][2*node];
                place[level][node] = place[level-1][2*node];
                if (found[level-1][2*node+1]) begin
                    place[level][node] = place[level-1][2*node+1];
                    place[level][node][level-1] = 1'b1;
                end
            end
        end
    end

    // STAGE 1
    // The bit length is the leading-one place plus one, or zero when no bit is found.
    logic [56:0] stage1_i;
    logic [56:0] stage1_q;
    logic        stage1_found;
    logic [5:0]  stage1_place;
    logic [13:0] stage1_exponent;
    logic        stage1_zero;

    always_ff @(posedge clk) begin
        if (stage_enable[0]) begin
            stage1_i <= in_i;
            stage1_q <= in_q;
            stage1_found <= in_keep | found[6][0];
            stage1_place <= in_keep ? 6'd26 : place[6][0];
            stage1_exponent <= in_exponent;
            stage1_zero <= (in_i == '0) & (in_q == '0);
        end
    end

    // SHIFT
    // Both mantissas are shifted right by the bit length so that one bit below
    // the kept 28 remains for rounding. The last place of the shift is a mux.
    wire [29:0] wide_i;
    wire [29:0] wide_q;
    wire [28:0] shifted_i;
    wire [28:0] shifted_q;
    wire [11:0] shifted_exponent;

    assign wide_i = 30'($signed({stage1_i, 28'd0}) >>> stage1_place);
    assign wide_q = 30'($signed({stage1_q, 28'd0}) >>> stage1_place);
    assign shifted_i = stage1_found ? wide_i[29:1] : wide_i[28:0];
    assign shifted_q = stage1_found ? wide_q[29:1] : wide_q[28:0];
    assign shifted_exponent = 12'(stage1_exponent + 14'(stage1_place) + 14'(stage1_found) - 14'd27);

    // STAGE 2
    logic [28:0] stage2_i;
    logic [28:0] stage2_q;
    logic [11:0] stage2_exponent;
    logic        stage2_zero;

    always_ff @(posedge clk) begin
        if (stage_enable[1]) begin
            stage2_i <= shifted_i;
            stage2_q <= shifted_q;
            stage2_exponent <= shifted_exponent;
            stage2_zero <= stage1_zero;
        end
    end

    // ROUND
    // A mantissa that rounds up to 2^27 is redone one place further right from
    // the unrounded value, which is the same as rounding at the next bit.
    wire [27:0] near_i;
    wire [27:0] near_q;
    wire [27:0] far_i;
    wire [27:0] far_q;
    wire        carry_out;

    assign near_i = stage2_i[28:1] + 28'(stage2_i[0]);
    assign near_q = stage2_q[28:1] + 28'(stage2_q[0]);
    assign far_i = {stage2_i[28], stage2_i[28:2]} + 28'(stage2_i[1]);
    assign far_q = {stage2_q[28], stage2_q[28:2]} + 28'(stage2_q[1]);
    assign carry_out = (stage2_i == 29'h0fff_ffff) | (stage2_q == 29'h0fff_ffff);

    always_comb begin
        out_i = carry_out ? far_i : near_i;
        out_q = carry_out ? far_q : near_q;
        out_exponent = stage2_exponent + 12'(carry_out);
        out_zero = stage2_zero;
        if (stage2_zero) begin
            out_i = '0;
            out_q = '0;
            out_exponent = '0;
        end
    end

endmodule
