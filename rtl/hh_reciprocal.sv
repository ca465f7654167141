// Newton-Raphson reciprocal of a normalized magnitude, exact to floor(2^53 / m), run on the shared multiplier.
module hh_reciprocal (
    input  wire         clk,
    input  wire         load,             // m is at the normalizer output
    input  wire  [26:0] magnitude,
    input  wire  [11:0] magnitude_exponent,
    input  wire  [56:0] product,          // real part of the multiplier output
    input  wire         take_estimate,    // product holds y0 times the error term
    input  wire         take_result,      // product holds m times the estimate
    output logic [26:0] m,
    output logic [17:0] seed,
    output logic [27:0] complement,
    output logic [27:0] correction,
    output logic [27:0] result,
    output logic [11:0] result_exponent
);

    // MAGNITUDE
    logic [11:0] exponent;
    logic        power;                   // m = 2^26 gives q = 2^27

    always_ff @(posedge clk) begin
        if (load) begin
            m <= magnitude;
            exponent <= -12'sd53 - magnitude_exponent;
            power <= magnitude[25:0] == '0;
        end
    end

    // SEED TABLE
    // y0 approximates 2^44 / m by a line on each of 128 intervals. The offset is
    // the chord lowered by half its bow at mid-interval, which keeps
    // |m y0 - 2^44| below 2^28 for every m.
    function automatic logic [127:0][17:0] offset_table();
        longint low;
        longint high;
        longint middle;
        for (int index = 0; index < 128; index++) begin
            low = (longint'(1) << 44) / ((longint'(1) << 26) + (longint'(index) << 19));
            high = (longint'(1) << 44) / ((longint'(1) << 26) + ((longint'(index) + 1) << 19));
            middle = (longint'(1) << 44) / ((longint'(1) << 26) + (longint'(index) << 19) + (longint'(1) << 18));
            offset_table[index] = 18'(low - (low + high - 2 * middle) / 4);
        end
    endfunction

    function automatic logic [127:0][10:0] slope_table();
        longint low;
        longint high;
        for (int index = 0; index < 128; index++) begin
            low = (longint'(1) << 44) / ((longint'(1) << 26) + (longint'(index) << 19));
            high = (longint'(1) << 44) / ((longint'(1) << 26) + ((longint'(index) + 1) << 19));
            slope_table[index] = 11'(low - high);
        end
    endfunction

    localparam logic [127:0][17:0] OFFSET = offset_table();
    localparam logic [127:0][10:0] SLOPE = slope_table();

    logic [17:0] offset;
    logic [10:0] slope;
    logic [11:0] fraction;

    always_ff @(posedge clk) begin
        offset <= OFFSET[m[25:19]];
        slope <= SLOPE[m[25:19]];
        fraction <= m[18:7];
    end

    wire [22:0] step;

    assign step = slope * fraction;

    always_ff @(posedge clk) begin
        seed <= offset - 18'(step[22:12]);
    end

    // PASS OPERANDS
    // Pass A forms P = m y0 near 2^44. Pass B multiplies y0 by the complement
    // of (P - 2^44) / 4, which fits 28 bits and rounds the error term down,
    // so the estimate y0 2^9 + t is q or q - 1. Pass C forms m times that
    // estimate from its two parts.
    assign complement = ~product[29:2];
    assign correction = 28'($signed(product[56:33]));

    logic [27:0] estimate;

    always_ff @(posedge clk) begin
        if (take_estimate) begin
            estimate <= {1'b0, seed, 9'd0} + correction;
        end
    end

    // REMAINDER
    // With r = 2^53 - m q in [0, 2m), q is raised by one when r >= m, which is
    // when P + m - 1, taken modulo 2^30, is at or above 2^29. The raised
    // estimate and m - 1 are registered ahead, in the steps between passes.
    logic [26:0] bound;
    logic [27:0] raised;
    wire  [29:0] excess;

    always_ff @(posedge clk) begin
        bound <= m - 27'd1;
        raised <= estimate + 28'd1;
    end

    hh_prefix_adder #(.WIDTH(30)) u_excess (
        .a(product[29:0]),
        .b({3'd0, bound}),
        .sum(excess)
    );

    always_ff @(posedge clk) begin
        if (take_result) begin
            result <= power ? 28'h400_0000 : (excess[29] ? raised : estimate);
            result_exponent <= exponent + 12'(power);
        end
    end

endmodule
