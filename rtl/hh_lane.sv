// Detector lane with mixer, settling block sums and windowed dwell accumulators.
module hh_lane #(
  parameter int LANES = 4,
  localparam int WIDTH = 4 / LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // SAMPLES
  input  logic [14*WIDTH-1:0]   samples,
  input  logic                  load,
  input  logic                  second,
  input  logic [16*WIDTH-1:0]   coefficients,

  // BLOCK SUMS
  input  logic                  sum_enable,
  input  logic                  sum_first,
  input  logic                  compare_first,
  input  logic                  compare_second,
  input  logic [13:0]           threshold,
  output logic                  block_ok,

  // DWELL
  input  logic                  dwell_start,
  input  logic                  take,
  input  logic [15:0]           weight,
  input  logic                  low_enable,
  input  logic                  high_enable,
  input  logic                  normalize_start,
  output logic [64*WIDTH-1:0]   result_words
);

  // Every path handles two slots per set, one per cycle. With one receiver per
  // lane path 0 takes I then Q of that receiver. With two receivers path 0
  // takes I and path 1 takes Q, of the first receiver and then the second.

  logic signed [13:0] sample;
  logic [WIDTH-1:0]   path_ok;
  logic [47:0]        total_front [WIDTH];   // slot 0 at rest
  logic [47:0]        total_back [WIDTH];    // slot 1 at rest

  // SAMPLE REGISTER
  generate
    if (WIDTH == 1) begin : g_single
      always_ff @(posedge clk) begin
        if (load) begin
          sample <= samples;
        end
      end
    end else begin : g_pair
      logic signed [13:0] sample_held;
      always_ff @(posedge clk) begin
        if (load) begin
          sample <= samples[13:0];
          sample_held <= samples[27:14];
        end else if (second) begin
          sample <= sample_held;
        end
      end
    end
  endgenerate

  for (genvar p = 0; p < WIDTH; p++) begin : g_path
    logic signed [15:0] coefficient;
    logic [15:0]        path_weight;
    logic               path_sum_enable;
    logic               path_sum_first;
    logic               path_compare_first;
    logic               path_compare_second;
    logic               path_clear;
    logic               path_low_enable;
    logic               path_high_enable;
    logic [2:0]         path_take_delay;  // take one, two and three cycles ago
    logic signed [29:0] mixer_product;
    logic signed [15:0] mixed;
    logic signed [15:0] mixed_delay [3];
    logic signed [19:0] sum_front;
    logic signed [19:0] sum_back;
    logic signed [19:0] previous_front;
    logic signed [19:0] previous_back;
    logic [21:0]        rise_sum;
    logic [21:0]        rise_carry;
    logic [21:0]        fall_sum;
    logic [21:0]        fall_carry;
    logic [21:0]        rise;
    logic [21:0]        fall;
    logic [21:0]        limit;
    logic               steady;
    logic               ok_first;
    logic               ok_second;
    logic signed [24:0] window_high;
    logic signed [24:0] window_low;
    logic signed [23:0] window_high_reg;
    logic signed [23:0] window_low_reg;
    logic signed [23:0] window_sum;
    logic signed [30:0] product;
    logic [6:0]         product_high;
    logic [23:0]        low_front;
    logic [23:0]        low_back;
    logic [23:0]        high_front;
    logic [23:0]        high_back;
    logic               carry;
    logic [24:0]        low_sum;
    logic [24:0]        high_sum;

    // LOCAL CONTROL
    // Every path keeps its own copy of the coefficient, the weight and the
    // stage controls. Shared registers would drive every lane's multipliers
    // and adders through buffer trees longer than the slow-corner budget.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        path_sum_enable <= 1'b0;
        path_sum_first <= 1'b0;
        path_compare_first <= 1'b0;
        path_compare_second <= 1'b0;
        path_clear <= 1'b0;
        path_low_enable <= 1'b0;
        path_high_enable <= 1'b0;
        path_take_delay <= '0;
      end else begin
        path_sum_enable <= sum_enable;
        path_sum_first <= sum_first;
        path_compare_first <= compare_first;
        path_compare_second <= compare_second;
        path_clear <= dwell_start;
        path_low_enable <= low_enable;
        path_high_enable <= high_enable;
        path_take_delay <= {path_take_delay[1:0], take};
      end
    end

    always_ff @(posedge clk) begin
      if (load | (second & (WIDTH == 1))) begin
        coefficient <= coefficients[16*p +: 16];
      end
      if (take) begin
        path_weight <= weight;
      end
    end

    // MIXER
    assign mixer_product = sample * coefficient;

    always_ff @(posedge clk) begin
      mixed <= mixer_product[28:13];
      mixed_delay[0] <= mixed;
      mixed_delay[1] <= mixed_delay[0];
      mixed_delay[2] <= mixed_delay[1];
    end

    // BLOCK SUMS
    // The two slots share one adder. The pair of registers turns once per
    // slot, so each slot finds its own sum in front when its sample arrives.
    always_ff @(posedge clk) begin
      if (path_sum_enable) begin
        sum_back <= (path_sum_first ? 20'sd0 : sum_front) + 20'(mixed);
        sum_front <= sum_back;
      end
    end

    // SETTLING TEST
    // |sum - previous| <= threshold is tested as two signs,
    // sum - previous - threshold - 1 < 0 and previous - sum - threshold - 1 < 0,
    // each a carry-save sum of three terms and one carry chain.
    assign limit = ~{8'd0, threshold};
    assign rise_sum = 22'(sum_back) ^ ~22'(previous_front) ^ limit;
    assign rise_carry = (22'(sum_back) & ~22'(previous_front)) | ((22'(sum_back) ^ ~22'(previous_front)) & limit);
    assign fall_sum = ~22'(sum_back) ^ 22'(previous_front) ^ limit;
    assign fall_carry = (~22'(sum_back) & 22'(previous_front)) | ((~22'(sum_back) ^ 22'(previous_front)) & limit);
    assign rise = rise_sum + {rise_carry[20:0], 1'b1};
    assign fall = fall_sum + {fall_carry[20:0], 1'b1};
    assign steady = rise[21] & fall[21];

    always_ff @(posedge clk) begin
      if (path_compare_first) begin
        ok_first <= steady;
      end
      if (path_compare_second) begin
        ok_second <= steady;
      end
      if (path_compare_first | path_compare_second) begin
        previous_back <= sum_back;
        previous_front <= previous_back;
      end
    end

    assign path_ok[p] = ok_first & ok_second;

    // WINDOW
    // The 16 x 17 product does not close in one cycle at the slow corner, so
    // it takes two. Partial products of the weight's upper and lower bytes
    // are registered first, and the lower eight bits of the product come
    // straight from the lower one.
    assign window_high = mixed_delay[2] * $signed({1'b0, path_weight[15:8]});
    assign window_low = mixed_delay[2] * $signed({1'b0, path_weight[7:0]});
    assign window_sum = window_high_reg + 24'($signed(window_low_reg[23:8]));

    // Each stage is clocked only in the two cycles that carry a taken set's
    // receivers towards the accumulators, which add in no other cycle.
    always_ff @(posedge clk) begin
      if (path_take_delay[0] | path_take_delay[1]) begin
        window_high_reg <= window_high[23:0];
        window_low_reg <= window_low[23:0];
      end
      if (path_take_delay[1] | path_take_delay[2]) begin
        product <= {window_sum[22:0], window_low_reg[7:0]};
      end
      if (path_low_enable) begin
        product_high <= product[30:24];
      end
    end

    // ACCUMULATORS
    // Each 48-bit sum is split into halves with a registered carry. The upper
    // half adds one cycle after the lower one, and its carry enters through an
    // extra low bit on both operands. The sums are cleared when the dwell
    // starts, before its first product arrives.
    assign low_sum = {1'b0, low_front} + {1'b0, product[23:0]};
    assign high_sum = {high_front, carry} + {{17{product_high[6]}}, product_high, carry};

    // The clear is written as part of the enable, so that synthesis puts the
    // halves behind a clock gate and they hold between dwells unclocked.
    always_ff @(posedge clk) begin
      if (path_clear | path_low_enable) begin
        low_back <= path_clear ? 24'd0 : low_sum[23:0];
        low_front <= path_clear ? 24'd0 : low_back;
      end
      if (~path_clear & path_low_enable) begin
        carry <= low_sum[24];
      end
      if (path_clear | path_high_enable) begin
        high_back <= path_clear ? 24'd0 : high_sum[24:1];
        high_front <= path_clear ? 24'd0 : high_back;
      end
    end

    assign total_front[p] = {high_front, low_front};
    assign total_back[p] = {high_back, low_back};
  end

  assign block_ok = &path_ok;

  // NORMALIZATION
  logic        start;
  logic        done;
  logic [47:0] value_i;
  logic [47:0] value_q;
  logic [63:0] word;
  logic [63:0] results [WIDTH];

  generate
    if (WIDTH == 1) begin : g_one_receiver
      assign start = normalize_start;
      assign value_i = total_front[0];
      assign value_q = total_back[0];
    end else begin : g_two_receivers
      // The second receiver starts when the first no longer needs its inputs.
      logic [4:1] start_delay;
      logic       select;
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          start_delay <= '0;
          select <= 1'b0;
        end else begin
          start_delay <= {start_delay[3:1], normalize_start};
          select <= start_delay[2] | start_delay[3] | start_delay[4];
        end
      end
      assign start = normalize_start | start_delay[3];
      assign value_i = select ? total_back[0] : total_front[0];
      assign value_q = select ? total_back[1] : total_front[1];
    end
  endgenerate

  hh_normalize u_normalize (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .value_i (value_i),
    .value_q (value_q),
    .done    (done),
    .word    (word)
  );

  // RESULTS
  // Words shift in from the top, so the first receiver ends in the low word.
  always_ff @(posedge clk) begin
    if (done) begin
      results[WIDTH-1] <= word;
      for (int r = 0; r < WIDTH - 1; r++) begin
        results[r] <= results[r+1];
      end
    end
  end

  for (genvar r = 0; r < WIDTH; r++) begin : g_result
    assign result_words[64*r +: 64] = results[r];
  end

endmodule
