// Shared NCO giving the mixer coefficients of each sample set.
module hh_nco #(
  parameter int LANES = 4,
  localparam int WIDTH = 4 / LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [2:0]            if_index,
  input  logic                  second,
  output logic [16*WIDTH-1:0]   coefficients   // registered by the lanes
);

  // Only the top four bits of the 32-bit phase are kept, because every step is
  // a multiple of 2^28 and the lower bits stay zero.
  logic [3:0] phase;

  // The negative sine of index j is the cosine of j + 4.
  function automatic logic [15:0] cosine(input logic [3:0] index);
    case (index)
      4'd0:  cosine = 16'd32767;
      4'd1:  cosine = 16'd30273;
      4'd2:  cosine = 16'd23170;
      4'd3:  cosine = 16'd12539;
      4'd4:  cosine = 16'd0;
      4'd5:  cosine = -16'd12539;
      4'd6:  cosine = -16'd23170;
      4'd7:  cosine = -16'd30273;
      4'd8:  cosine = -16'd32767;
      4'd9:  cosine = -16'd30273;
      4'd10: cosine = -16'd23170;
      4'd11: cosine = -16'd12539;
      4'd12: cosine = 16'd0;
      4'd13: cosine = 16'd12539;
      4'd14: cosine = 16'd23170;
      default: cosine = 16'd30273;
    endcase
  endfunction

  // PHASE
  // The phase moves in the cycle after the pop, so the quadrature coefficient
  // of a lane that takes I and Q in turn still sees the phase of its set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else if (clear) begin
      phase <= 4'd0;
    end else if (second) begin
      phase <= phase + {1'b0, if_index};
    end
  end

  // COEFFICIENTS
  // A single path takes the cosine at the pop and the negative sine in the
  // next cycle. Two paths take both at the pop.
  generate
    if (WIDTH == 1) begin : g_sequenced
      assign coefficients = cosine(second ? phase + 4'd4 : phase);
    end else begin : g_parallel
      assign coefficients = {cosine(phase + 4'd4), cosine(phase)};
    end
  endgenerate

endmodule
