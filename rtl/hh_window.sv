// Dwell window weights and the accumulator enables that follow them.
module hh_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        dwell_start,
  input  logic        dwell_abort,
  input  logic [15:0] dwell_end,
  input  logic        strobe,
  output logic        take,
  output logic [15:0] weight,
  output logic        low_enable,
  output logic        high_enable,
  output logic        normalize_start
);

  // The ramp is symmetric (R[n] + R[15 - n] = 32768), so the closing ramp
  // reads the same table backwards.
  function automatic logic [15:0] ramp(input logic [3:0] index);
    case (index)
      4'd0:  ramp = 16'd279;
      4'd1:  ramp = 16'd1106;
      4'd2:  ramp = 16'd2454;
      4'd3:  ramp = 16'd4276;
      4'd4:  ramp = 16'd6510;
      4'd5:  ramp = 16'd9081;
      4'd6:  ramp = 16'd11900;
      4'd7:  ramp = 16'd14872;
      4'd8:  ramp = 16'd17896;
      4'd9:  ramp = 16'd20868;
      4'd10: ramp = 16'd23687;
      4'd11: ramp = 16'd26258;
      4'd12: ramp = 16'd28492;
      4'd13: ramp = 16'd30314;
      4'd14: ramp = 16'd31662;
      default: ramp = 16'd32489;
    endcase
  endfunction

  logic        active;
  logic        opening;
  logic [15:0] remaining;      // sets left after the current one
  logic        opening_now;
  logic [15:0] remaining_now;
  logic        closing;
  logic [3:0]  ramp_index;
  logic        last;
  logic [4:1]  take_delay;
  logic [6:1]  last_delay;

  // POSITION
  // A dwell can start in the cycle of its first set, so the start is looked
  // at directly besides the registered count.
  assign opening_now = dwell_start | opening;
  assign remaining_now = dwell_start ? dwell_end : remaining;
  assign take = strobe & (dwell_start | active) & ~dwell_abort & ~clear;
  assign closing = remaining_now[15:4] == 12'd0;
  assign ramp_index = opening_now ? ~remaining_now[3:0] : remaining_now[3:0];
  assign last = remaining_now == 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      opening <= 1'b0;
      remaining <= 16'd0;
    end else if (clear | dwell_abort) begin
      active <= 1'b0;
    end else if (take) begin
      active <= ~last;
      opening <= opening_now & (remaining_now[3:0] != 4'd0);
      remaining <= remaining_now - 16'd1;
    end else if (dwell_start) begin
      active <= 1'b1;
      opening <= 1'b1;
      remaining <= dwell_end;
    end
  end

  // WEIGHT
  assign weight = (opening_now | closing) ? ramp(ramp_index) : 16'd32768;

  // ACCUMULATOR STAGES
  // Weight and enables are registered again in every path, so the enables
  // leave here one cycle ahead of the adders they drive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_delay <= '0;
      last_delay <= '0;
    end else if (clear) begin
      take_delay <= '0;
      last_delay <= '0;
    end else begin
      take_delay <= {take_delay[3:1], take};
      last_delay <= {last_delay[5:1], take & last};
    end
  end

  assign low_enable = take_delay[2] | take_delay[3];
  assign high_enable = take_delay[3] | take_delay[4];
  assign normalize_start = last_delay[6];

endmodule
