// Block floating point normalizer for one receiver's pair of dwell accumulations.
module hh_normalize (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] value_i,
  input  logic [47:0] value_q,
  output logic        done,
  output logic [63:0] word
);

  logic [3:1]         stage;     // 1 shift I, 2 shift Q, 3 round
  logic [47:0]        spread;
  logic [5:0]         length_now;
  logic [5:0]         length;
  logic               zero;
  logic [47:0]        operand;
  logic signed [75:0] scaled;
  logic signed [75:0] shifted;
  logic [28:0]        fine_i;
  logic [28:0]        fine_q;
  logic               carry_over;
  logic [28:0]        coarse_i;
  logic [28:0]        coarse_q;
  logic [28:0]        rounded_i;
  logic [28:0]        rounded_q;
  logic [7:0]         exponent;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[2:1], start};
    end
  end

  assign done = stage[3];

  // BIT LENGTH
  // The larger bit length of two values is that of the OR of their
  // magnitudes, with a negative value taken as its complement.
  assign spread = (value_i ^ {48{value_i[47]}}) | (value_q ^ {48{value_q[47]}});

  always_comb begin
    length_now = 6'd0;
    for (int b = 0; b < 48; b++) begin
      if (spread[b]) begin
        length_now = 6'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      length <= length_now;
      zero <= (value_i == 48'd0) && (value_q == 48'd0);
    end
  end

  // SHIFT
  // Each mantissa is first scaled to 29 bits, one bit more than it keeps,
  // i.e. floor(v x 2^(28 - L)). Rounding half up then becomes (t + 1) >>> 1.
  assign operand = stage[2] ? value_q : value_i;
  assign scaled = {operand, 28'd0};
  assign shifted = scaled >>> length;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      fine_i <= shifted[28:0];
    end
    if (stage[2]) begin
      fine_q <= shifted[28:0];
    end
  end

  // ROUND
  // A mantissa that rounds up to 2^27 comes from t = 2^28 - 1. Both are then
  // shifted once more, which is the same as shifting the originals by s + 1.
  assign carry_over = (fine_i == 29'h0FFF_FFFF) | (fine_q == 29'h0FFF_FFFF);
  assign coarse_i = carry_over ? {fine_i[28], fine_i[28:1]} : fine_i;
  assign coarse_q = carry_over ? {fine_q[28], fine_q[28:1]} : fine_q;
  assign rounded_i = coarse_i + 29'd1;
  assign rounded_q = coarse_q + 29'd1;
  assign exponent = {2'b00, length} - 8'd27 + {7'd0, carry_over};
  assign word = zero ? 64'd0 : {rounded_i[28:1], rounded_q[28:1], exponent};

endmodule
